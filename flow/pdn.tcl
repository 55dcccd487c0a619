add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps on M5 to M7 are kept sparse, because the engines' buses and the
# twiddle multipliers need those tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 7.2 -offset 1.0

# M8 and M9 carry power alone, so they are filled with alternating straps at
# the least spacing of wide metal. Bumps stand at (50 i, 50 j) um from the die's
# corner, and the straps at 1.25 + 2.5 k um from it, so that every 16 um pad
# covers three straps of its own rail in each direction, the half pads on the
# die's edges included. The straps run out of the core for those.
foreach layer {M8 M9} origin [list $core_y $core_x] {
  add_pdn_stripe -grid core -layer $layer -width 1.5 -spacing 1.0 -pitch 5.0 \
    -offset [expr {1.25 - $origin}] -starts_with POWER -allow_out_of_core -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 and between M8 and M9 are spread out, because the
# default arrays break the deck's cut spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over their M4 supply pins. The grid's halo is narrower than
# the rows' one, so that the rails next to a macro still meet core straps.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The grid macros stand against the notch, where the core grid's M7 straps
# end, so they get M7 straps of their own.
define_pdn_grid -name grid_macros -macro -instances {u_grid} -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid grid_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid grid_macros -layer M7 -width 0.544 -spacing 0.16 -pitch 4.0 -offset 0.8
add_pdn_connect -grid grid_macros -layers {M4 M5}
add_pdn_connect -grid grid_macros -layers {M5 M6}
add_pdn_connect -grid grid_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid grid_macros -layers {M7 M8}
