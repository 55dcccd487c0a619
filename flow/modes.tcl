# Repairs see both modes: the functional constraints, read again behind the
# tree so that port delays follow it, and shift, in which both clocks come
# from the tester's edge and scan enable and the resets are timed against
# both. Naming the first mode drops the constraints that the step loaded.
set_mode func
set ::clock_tree_built 1
source $::env(BWE_SDC)

# Test mode is static in both modes, so setup paths from it exist only while
# the flow leaves it free for hold repair (under the crossing bound they read
# the port's delay in full against no clock latency).
set_false_path -setup -from [get_ports scan_mode]

# Scan enable is static in func mode too. At 1.1 GHz its func-mode setup into
# the fronthaul flops, under the crossing bound, reads the whole core tree's
# latency as data and misses by up to 280 ps, which repair would chase in
# vain. Where a grade sets BWE_SCAN_EN_SHIFT_SETUP, its setup is left to the
# shift mode, which times it against both clocks.
if {[info exists ::env(BWE_SCAN_EN_SHIFT_SETUP)]} {
  set_false_path -setup -from [get_ports scan_en]
}

read_sdc -mode shift $::env(BWE_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
