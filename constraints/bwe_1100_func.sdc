# functional mode of the 1.1 GHz grade (ps, fF)

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fronthaul clock
create_clock -name fh_clk -period 2560 [get_ports fh_clk]
set_clock_uncertainty -setup 75 [get_clocks fh_clk]
set_clock_uncertainty -hold 10 [get_clocks fh_clk]

# after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls are held low in functional mode, which removes the scan paths
# and the reset bypass. The layout flow leaves them free (BWE_SCAN_FREE), so
# that its hold repair also covers the shift paths.
if {![info exists ::env(BWE_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
# The layout flow (BWE_IDEAL_HOLD) repairs hold as if every data input had an
# ideal driver, so that hold at the pins holds whatever cell drives them at
# chip level. The clock pins keep the driver at both ends, so that the early
# and the late clock path stay alike.
if {[info exists ::env(BWE_IDEAL_HOLD)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk fh_clk}]
    set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_input_transition -min 0 [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {bf_* st_*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fh_outside [at_mean_arrival fh_clk]

# ingress
set ingress_inputs [get_ports {fh_tdata* fh_tvalid fh_tlast}]
set_input_delay {*}$fh_outside -max 900 $ingress_inputs
set_input_delay {*}$fh_outside -min 0 $ingress_inputs
set_output_delay {*}$fh_outside -max 900 [get_ports fh_tready]
set_output_delay {*}$fh_outside -min 0 [get_ports fh_tready]

# beamformer read port
set_input_delay {*}$core_outside -max 450 [get_ports bf_req_*]
set_input_delay {*}$core_outside -min 0 [get_ports bf_req_*]
set_output_delay {*}$core_outside -max 450 [get_ports bf_rsp_*]
set_output_delay {*}$core_outside -min 0 [get_ports bf_rsp_*]

# status port
set_input_delay {*}$core_outside -max 550 [get_ports st_tready]
set_input_delay {*}$core_outside -min 0 [get_ports st_tready]
set_output_delay {*}$core_outside -max 550 [get_ports {st_tdata* st_tvalid st_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {st_tdata* st_tvalid st_tlast}]

# scan ports, at 30% of the period of their chain's clock (272.7 ps for the core clock); chains 17 to 19 hold the fronthaul flops
set fh_chains {17 18 19}
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
set fh_scan_in {}
set fh_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain in $fh_chains} {
        lappend fh_scan_in [get_ports "scan_in\[$chain\]"]
        lappend fh_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core_outside -max 272.7 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 272.7 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fh_outside -max 768 $fh_scan_in
set_input_delay {*}$fh_outside -min 0 $fh_scan_in
set_output_delay {*}$fh_outside -max 768 $fh_scan_out
set_output_delay {*}$fh_outside -min 0 $fh_scan_out

# the clocks are asynchronous, and Gray pointers, FIFO words and reset flags cross between them,
# so each direction is bounded to one core period, whatever the clock trees add, with no hold check
set_max_delay 909 -ignore_clock_latency -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fh_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fh_clk]

# reset pins, given a delay only so that every input is clocked
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fh_clk [get_ports fh_rst_n]

# the reset pins are asynchronous and enter each domain through a two-flop synchronizer,
# so they get a bound and no hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n fh_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fh_rst_n}]
