# hold from every data input to its first register, one corner and one mode a session
# openroad -no_splash -exit signoff/checks/port_hold.tcl, with HOLD_DEF, HOLD_SPEF, HOLD_CORNER (SS, TT or FF),
# HOLD_MODE (func or shift) and HOLD_DRIVE (ideal or driver) set; optional: HOLD_UNCERTAINTY (ps, a self-test's bad input),
# HOLD_FUNC_SDC (a grade's functional constraints)

proc fail {text} {
    puts "port_hold: FAIL, $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# the layout flow's switches stay out of this check
foreach name {BWE_IDEAL_HOLD BWE_SCAN_FREE} {
    unset -nocomplain ::env($name)
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set def_file [setting HOLD_DEF]
set spef_file [setting HOLD_SPEF]
set corner [setting HOLD_CORNER]
set mode [setting HOLD_MODE]
set drive [setting HOLD_DRIVE]
set sdc_file [file join $root constraints bwe_$mode.sdc]
if {$mode eq "func"} {
    set sdc_file [setting HOLD_FUNC_SDC $sdc_file]
}
if {$corner ni {SS TT FF}} {
    fail "corner '$corner' is none of SS, TT and FF"
}
if {$drive ni {ideal driver}} {
    fail "drive '$drive' is neither ideal nor driver"
}
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail "can't read '$file'"
    }
}

# views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $def_file

# The port budgets count from the registers' clock arrivals, so the
# parasitics come ahead of the constraints.
read_spef $spef_file

# With an ideal input the driving cell gives way to a zero transition. The
# constraints name the driver exactly once, for every input.
set text [read [open $sdc_file]]
set pattern {(?n)^[ \t]*set_driving_cell [^\n]*\[all_inputs\][ \t]*$}
if {[llength [regexp -all -inline $pattern $text]] != 1} {
    fail "$sdc_file does not set one driving cell on all inputs"
}
if {$drive eq "ideal"} {
    regsub $pattern $text "set_input_transition 0 \[all_inputs\]" text
}
set constraints [file join [pwd] port_hold_$corner$mode$drive.sdc]
set stream [open $constraints w]
puts $stream $text
close $stream
set ::clock_tree_built 1
source $constraints

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
if {[info exists ::env(HOLD_UNCERTAINTY)]} {
    set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [all_clocks]
}

# worst hold path from each input
set timed 0
set untimed {}
set failing 0
set worst ""
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        lappend untimed $port
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
        fail "$port: slack '$slack' is no number"
    }
    set slack [expr {$slack * 1.0}]
    incr timed
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts [format "port_hold: %s %s %s %-20s %8.2f ps to %s" $corner $mode $drive $port $slack $endpoint]
    if {$slack < 0} {
        incr failing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $port]
    }
}
if {!$timed} {
    fail "$corner $mode $drive: no input has a hold path"
}

# worst setup of each interface, for the record
if {$drive eq "driver"} {
    set interfaces {
        ingress -from {fh_tdata* fh_tvalid fh_tlast}
        fh_tready -to {fh_tready}
        bf_req -from {bf_req_*}
        bf_rsp -to {bf_rsp_*}
        st_tready -from {st_tready}
        st_out -to {st_tdata* st_tvalid st_tlast}
        scan_in -from {scan_in* scan_en}
        scan_out -to {scan_out*}
    }
    foreach {name side ports} $interfaces {
        set paths [find_timing_paths $side [get_ports $ports] -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            fail "$corner $mode: no setup path $side $ports"
        }
        set path [lindex $paths 0]
        puts [format "port_setup: %s %s %-9s %8.2f ps, %s to %s" $corner $mode $name \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts "port_hold: $corner $mode $drive untimed [llength $untimed]: $untimed"
puts [format "port_hold: %s %s %s worst %.2f ps at %s, %d of %d inputs under 0" \
    $corner $mode $drive {*}$worst $failing $timed]
if {$failing} {
    fail "$corner $mode $drive: $failing inputs miss hold"
}
puts "port_hold: PASS $corner $mode $drive"
