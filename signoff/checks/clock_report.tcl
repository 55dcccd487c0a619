# clock insertion delay, skew and slew at the registers and the macros' clock pins, one corner
# openroad -no_splash -exit signoff/checks/clock_report.tcl, with CLOCK_DEF set;
# optional: CLOCK_SDC, CLOCK_SPEF, CLOCK_CORNER (SS, TT or FF; SS by default),
# CLOCK_TABLE (a copy of the table), CLOCK_SELF_TEST=1

proc fail {text} {
    puts "clock_report: FAIL, $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set def_file [setting CLOCK_DEF ""]
set sdc_file [setting CLOCK_SDC [file join $root constraints bwe_func.sdc]]
set spef_file [setting CLOCK_SPEF ""]
set corner [setting CLOCK_CORNER SS]
if {$corner ni {SS TT FF}} {
    fail "corner '$corner' is none of SS, TT and FF"
}
foreach file [list $def_file $sdc_file] {
    if {$file eq "" || ![file readable $file]} {
        fail "can't read '$file' (set CLOCK_DEF, and CLOCK_SDC if not the functional constraints)"
    }
}

# views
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

# constraints, as after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The table gives nominal arrivals, so the SDC's early and late derates are
# taken off; skew then compares like with like.
unset_timing_derate

# parasitics: given, extracted from routed clock wires, or estimated from placement
set block [ord::get_db_block]
set routed 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [$block findNet [get_full_name $source]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            set routed 1
        }
    }
}
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform
}
source [file join $root flow layer_rc.tcl]
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "read from $spef_file"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# sinks by clock
proc is_macro {pin} {
    set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [[$instance getMaster] isBlock]
}

# a spare flop's clock pin is tied low by its cluster's tie cell
proc is_tied {pin} {
    return [net_is_tied [[sta::sta_to_db_pin $pin] getNet]]
}

proc net_is_tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc collect_sinks {} {
    set sinks [dict create]
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {[is_macro $pin]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 && ![is_tied $pin]} {
            lappend unclocked [get_full_name $pin]
        }
        foreach clock $clocks {
            dict lappend sinks [list [get_name $clock] registers] $pin
        }
    }
    foreach instance [get_cells *] {
        if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                dict lappend sinks [list [get_name $clock] macros] $pin
            }
        }
    }
    return [list $sinks $unclocked]
}

proc sink_rows {sinks} {
    set rows {}
    set problems {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set total 0
        foreach kind {registers macros} {
            set key [list $name $kind]
            set pins [expr {[dict exists $sinks $key] ? [dict get $sinks $key] : {}}]
            if {[llength $pins] == 0} {
                lappend rows [list $name $kind 0 - - - - -]
                continue
            }
            set arrivals {}
            set slew 0.0
            foreach pin $pins {
                set pin_slew [get_property $pin slew_max]
                if {[string is double -strict $pin_slew] && $pin_slew > $slew} {
                    set slew $pin_slew
                }
                set arrival [get_property $pin arrival_max_rise]
                if {![string is double -strict $arrival] || $arrival > 1e6} {
                    lappend problems "$name: no arrival at [get_full_name $pin]"
                    continue
                }
                lappend arrivals $arrival
            }
            if {[llength $arrivals] == 0} {
                continue
            }
            set arrivals [lsort -real $arrivals]
            set low [lindex $arrivals 0]
            set high [lindex $arrivals end]
            set sum 0.0
            foreach arrival $arrivals {
                set sum [expr {$sum + $arrival}]
            }
            set mean [expr {$sum / [llength $arrivals]}]
            lappend rows [list $name $kind [llength $arrivals] $low $mean $high [expr {$high - $low}] $slew]
            incr total [llength $arrivals]
        }
        if {$total == 0} {
            lappend problems "$name has no sinks"
        }
    }
    if {[llength $rows] == 0} {
        lappend problems "no clock in the constraints"
    }
    return [list $rows $problems]
}

proc format_rows {rows} {
    set lines [list [format "%-10s %-10s %6s %9s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps slew_ps]]
    foreach row $rows {
        lassign $row clock kind count low mean high skew slew
        if {$count == 0} {
            lappend lines [format "%-10s %-10s %6d %9s %9s %9s %9s %9s" $clock $kind 0 - - - - -]
        } else {
            lappend lines [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $kind $count $low $mean $high $skew $slew]
        }
    }
    return [join $lines "\n"]
}

lassign [collect_sinks] sinks unclocked
lassign [sink_rows $sinks] rows problems
if {[llength $unclocked] > 0} {
    lappend problems "[llength $unclocked] register clock pins with no clock, first [lindex $unclocked 0]"
}

set table [format_rows $rows]
puts "clock_report: $def_file, [file tail $sdc_file], corner $corner, rising edge, derates off, parasitics $parasitics"
puts $table
set table_file [setting CLOCK_TABLE ""]
if {$table_file ne ""} {
    file mkdir [file dirname $table_file]
    set stream [open $table_file w]
    puts $stream $table
    close $stream
}

# A clock without a source port reaches no sink, and must fail the report.
if {[setting CLOCK_SELF_TEST 0]} {
    if {[llength $problems] > 0} {
        fail "self-test needs a clean report first: [join $problems {; }]"
    }
    create_clock -name self_test_clock -period 1000
    lassign [collect_sinks] sinks unclocked
    lassign [sink_rows $sinks] rows problems
    if {"self_test_clock has no sinks" ni $problems} {
        fail "self-test: a clock with no sinks passed"
    }
    puts "clock_report: self-test, a clock with no sinks failed ([join $problems {; }])"

    # A register whose clock pin is on a live net that carries no clock must
    # fail, so that the tie cell's exemption holds only for a tied clock pin:
    # a spare flop's clock pin, where the design has one, else any register's,
    # is moved onto the data net of a clocked register.
    set victim ""
    set live "NULL"
    foreach pin [all_registers -clock_pins] {
        if {[is_macro $pin]} {
            continue
        }
        if {[is_tied $pin]} {
            if {$victim eq "" || ![is_tied $victim]} {
                set victim $pin
            }
            continue
        }
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        if {$live eq "NULL"} {
            set data [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm D]
            if {$data ne "NULL" && [$data getNet] ne "NULL" && ![net_is_tied [$data getNet]]} {
                set live [$data getNet]
            }
        }
        if {$victim eq ""} {
            set victim $pin
        }
    }
    if {$victim eq "" || $live eq "NULL"} {
        fail "self-test: no register clock pin, or no live data net, to move"
    }
    set kind [expr {[is_tied $victim] ? "a spare flop's tied" : "a register's"}]
    set name [get_full_name $victim]
    set iterm [sta::sta_to_db_pin $victim]
    $iterm disconnect
    $iterm connect $live
    lassign [collect_sinks] sinks unclocked
    if {$name ni $unclocked} {
        fail "self-test: $kind clock pin $name moved onto the data net [$live getName] passed"
    }
    puts "clock_report: self-test, $kind clock pin $name moved onto the data net [$live getName] failed"
    puts "clock_report: self-test PASS"
    exit 0
}

if {[llength $problems] > 0} {
    fail [join $problems "; "]
}
puts "clock_report: PASS, [llength [all_clocks]] clocks"
