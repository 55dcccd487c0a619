# gatesyn tools/synth.tcl TOP OUT_DIR SDC|-period=PS SOURCES...

lassign $argv top out_dir timing
set sources [lrange $argv 3 end]
file mkdir $out_dir/reports

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# slow corner, LVT first for flops; macros last because the first library sets the units
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeregfile_128x64.lib

# wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
}
flow_source $platform/setRC.tcl

# the platform's bars; DFFHQx4 has no scan twin, and flops come from LVT alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

# cells that a level bars besides these (SYNTH_DONT_USE)
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# a further 5% late derate here, so that placement starts with some margin
set_layout_estimate -figures {derate 0.05}

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# registers keep their names and values, so that sign-off can pair them with the RTL
read_rtl -top $top {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[string match -period=* $timing]} {
    set period [string range $timing 8 end]
    link_design
    set options [list -period $period]
} else {
    read_sdc -read_dir /opt/signoff $timing
    set options {}
}

# the clock gates are instantiated and stay, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]
synthesize -effort $effort -stages $out_dir/stages {*}$options

write_netlist $out_dir/$top.v
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_checks -path_count 1000 -format full > $out_dir/reports/paths.txt
report_checks -path_count 5000 -format end > $out_dir/reports/endpoints.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_wns > $out_dir/reports/wns.txt
report_tns > $out_dir/reports/tns.txt
