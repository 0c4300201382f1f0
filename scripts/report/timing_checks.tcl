# Clock tree and near-critical cell report

# Read the settings
source flow/settings.tcl
source scripts/report/report_file.tcl
set database [env_or DATABASE $build_dir/final/$design.odb]
set mode [env_or MODE func]
set corner [env_or CORNER SS]
set sdc [env_or SDC constraints/pdcch_$mode.sdc]
set spef [env_or SPEF ""]
set clock_ports {core_clk reg_clk}
set near_critical_ps 45.0
set_thread_count 1
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1521

# Read the database and the corner's libraries
report_open clock_tree_${mode}_$corner
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    report_problem "MODE $mode or CORNER $corner is not one of func, shift and SS, TT, FF"
    report_close "no figure"
    exit 1
}
if {![report_read_db $database]} {
    report_close "no figure"
    if {$mode eq "func" && $corner eq "SS"} {
        report_open slvt_aoi_oai
        report_problem "$database not built"
        report_close "no figure"
    }
    exit 1
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $macro_lib
report_line "mode $mode, corner $corner"

# Trace a clock from its port through buffers, inverters, gates and muxes to register and macro clock pins
proc trace_clock {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set root [get_nets [[$bterm getNet] getName]]
    set queue [list $root]
    set seen [dict create [get_full_name $root] 1]
    set tree [dict create registers {} macros {} inputs {} outputs {} gates {} cells 0 root_sinks 0 widest 0]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                dict lappend tree outputs $pin
                continue
            }
            set inst [$pin instance]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                dict lappend tree macros $pin
                incr sinks
            } elseif {[get_property $pin is_register_clock]} {
                dict lappend tree registers $pin
                incr sinks
            } else {
                dict lappend tree inputs $pin
                dict incr tree cells
                if {[string match ICG* [get_property $inst ref_name]]} {
                    dict lappend tree gates $inst
                }
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    # An output that drives nothing (the tree may leave a buffer without loads) has no net
                    if {$next in {"" NULL}} {
                        dict lappend tree outputs $output
                        continue
                    }
                    if {![dict exists $seen [get_full_name $next]]} {
                        dict set seen [get_full_name $next] 1
                        lappend queue $next
                    }
                }
            }
        }
        if {$net eq $root} {
            dict set tree root_sinks $sinks
        }
        dict set tree widest [expr {max([dict get $tree widest], $sinks)}]
    }
    return $tree
}

# Call a tree built when the port net feeds no register or macro directly and some cell drives the sinks
set trees [dict create]
set built 1
foreach port $clock_ports {
    set tree [trace_clock $port]
    if {$tree eq ""} {
        report_problem "clock port $port has no net"
        set built 0
        continue
    }
    dict set trees $port $tree
    set registers [llength [dict get $tree registers]]
    set macros [llength [dict get $tree macros]]
    report_line [format "%s: %d register and %d SRAM clock pins, %d cells in the tree, %d sinks on the port net, at most %d on one net" \
        $port $registers $macros [dict get $tree cells] [dict get $tree root_sinks] [dict get $tree widest]]
    if {[dict get $tree root_sinks] > 0 || [dict get $tree cells] == 0} {
        report_problem "$port tree not built"
        set built 0
    }
}

# Record clock-path slew limits as the SDC sets them, because OpenSTA has no command that reads them back
set clock_slew_limits [dict create]
rename sta::set_slew_limit_clk sta::set_slew_limit_clk_unrecorded
proc sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        dict set ::clock_slew_limits [get_name $clock] [sta::time_sta_ui $slew]
    }
    sta::set_slew_limit_clk_unrecorded $clock $rise_fall $path_type $min_max $slew
}

# Read the mode's constraints, with propagated clocks once the tree is built
set ::clock_tree_built $built
read_sdc $sdc
report_line "constraints $sdc"
if {$spef ne ""} {
    read_spef $spef
    report_line "parasitics from $spef"
} else {
    source $rc_tcl
    estimate_parasitics -placement
    report_line "parasitics estimated from placement"
}

# Release a clock gate's ENA or SE pin that the mode holds at 1, as shift mode holds SE. OpenSTA disables the
# ICG's CLK to GCLK arc with both edges while the falling-only arc's condition ENA + !ENA * SE is true, so no
# rising edge would reach the registers behind it. As unknown (set_logic_dc), the pin leaves that arc enabled,
# which is the open gate's delay.
dict for {port tree} $trees {
    foreach gate [lsort -unique [dict get $tree gates]] {
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
                set_logic_dc $pin
                report_line "[get_full_name $pin] held at 1 by the mode, timed as unknown so that the gate passes rising edges"
            }
        }
    }
}

# Find register and SRAM clock pins that no clock port's tree reaches, or that get no rising edge through it
set traced [dict create]
dict for {port tree} $trees {
    foreach pin [concat [dict get $tree registers] [dict get $tree macros]] {
        dict set traced [get_full_name $pin] 1
    }
}
proc has_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $arrival] && abs($arrival) < 1e9}]
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $traced [get_full_name $pin]]} {
        lappend unclocked "[get_full_name $pin], not reached from a clock port"
    } elseif {![has_arrival $pin]} {
        lappend unclocked "[get_full_name $pin], no rising edge arrives"
    }
}
foreach entry [lrange $unclocked 0 9] {
    report_line "  $entry"
}
report_line "[llength $unclocked] of [llength [all_registers -clock_pins]] register and SRAM clock pins without a rising clock edge"
if {[llength $unclocked]} {
    report_problem "[llength $unclocked] register and SRAM clock pins have no rising clock edge, so their insertion delay is not known"
}

# Specification's clock-pin slew limit for ASAP7, at the typical corner. Sign-off holds only register clock pins
# to it, and this report holds every pin of the tree. Release 2.1 holds it at every corner (CLOCK_SLEW_CORNERS).
set typical_clock_slew_ps 60.0
set clock_slew_corners [env_or CLOCK_SLEW_CORNERS TT]

# Sum up a class of tree pins: count, worst slew against the limit, and the pins over it
proc slew_class {port label pins limit} {
    if {[llength $pins] == 0} {
        return 0.0
    }
    set slews {}
    foreach pin $pins {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    lassign [lindex $slews 0] worst worst_pin
    if {$limit eq ""} {
        report_line [format "%s %s: %d, worst slew %.1f ps at %s, no limit" $port $label [llength $pins] $worst $worst_pin]
        return $worst
    }
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] <= $limit} break
        incr over
        if {$over <= 10} {
            report_line [format "  %.1f ps at %s" {*}$entry]
        }
    }
    report_line [format "%s %s: %d, worst slew %.1f ps at %s, limit %.1f ps, %d over" \
        $port $label [llength $pins] $worst $worst_pin $limit $over]
    if {$over} {
        report_problem [format "%s: %d %s over %.1f ps" $port $over $label $limit]
        incr ::over_limit $over
    }
    return $worst
}

# Report, for each input bus, the clock arrival at the registers that capture it against the mean of its tree's
# registers, from which the port budgets count (the west capture registers of release 2.1's design review, P5).
# A register counts where the bit reaches a pin other than its scan enable through cells with one input only.
# This is a figure of the report and no check: sign-off holds the registers on port paths to their window.
proc report_capture_skew {port tree mean} {
    set in_tree [dict create]
    foreach pin [dict get $tree registers] {
        dict set in_tree [get_full_name $pin] 1
    }
    set buses [dict create]
    foreach input [get_ports -quiet * -filter "direction == input"] {
        set name [get_full_name $input]
        if {$name in $::clock_ports} continue
        dict lappend buses [regsub {\[[0-9]+\]$} $name ""] $input
    }
    foreach bus [lsort [dict keys $buses]] {
        set offsets [dict create]
        # Follow each bit through buffers, inverters and delay cells, the cells with one input, to registers
        set queue {}
        foreach input [dict get $buses $bus] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $input]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend queue [get_nets [[$bterm getNet] getName]]
            }
        }
        set seen [dict create]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set inst [$pin instance]
                set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
                if {[llength $clock_pins]} {
                    # A scan enable is no capture
                    if {[get_property $pin lib_pin_name] eq "SE"} continue
                    foreach clock_pin $clock_pins {
                        if {[dict exists $in_tree [get_full_name $clock_pin]] && [has_arrival $clock_pin]} {
                            dict set offsets [get_full_name $clock_pin] \
                                [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
                        }
                    }
                    continue
                }
                if {[llength [get_pins -quiet -of_objects $inst -filter "direction == input"]] != 1} continue
                foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} {
                        lappend queue $next
                    }
                }
            }
        }
        if {[dict size $offsets] == 0} continue
        set sorted {}
        dict for {pin offset} $offsets {
            lappend sorted [list $offset $pin]
        }
        set offsets [lsort -real -index 0 $sorted]
        report_line [format "%s: %s captured by %d registers, clock arrival %+.1f to %+.1f ps from the mean (earliest %s)" \
            $port $bus [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [lindex $offsets 0 1]]
    }
}

# Report insertion delay and skew, then slew at every pin of each tree by class
set worst_slew 0.0
set over_limit 0
set limited 0
foreach port [dict keys $trees] {
    set tree [dict get $trees $port]
    foreach kind {registers macros} label {registers SRAMs} {
        set arrivals {}
        foreach pin [dict get $tree $kind] {
            if {[has_arrival $pin]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {!$built || [llength $arrivals] == 0} continue
        set arrivals [lsort -real $arrivals]
        set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        report_line [format "%s: insertion delay at %d %s %.1f to %.1f ps, mean %.1f, skew %.1f ps" $port \
            [llength $arrivals] $label [lindex $arrivals 0] [lindex $arrivals end] $mean \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        if {$kind eq "registers"} {
            report_capture_skew $port $tree $mean
        }
    }

    # Take the tighter of the SDC's clock-path limit and, at TT, the specification's
    set limit ""
    set sources {}
    if {[dict exists $clock_slew_limits $port]} {
        set limit [dict get $clock_slew_limits $port]
        lappend sources [format "the SDC's set_max_transition -clock_path of %.1f ps" $limit]
    }
    if {$corner in $clock_slew_corners} {
        set limit [expr {$limit eq "" ? $typical_clock_slew_ps : min($limit, $typical_clock_slew_ps)}]
        lappend sources [format "the specification's %.1f ps at %s" $typical_clock_slew_ps $corner]
    }
    if {$limit eq ""} {
        report_line "$port: no slew limit at $corner, since the SDC sets no set_max_transition -clock_path and the specification's $typical_clock_slew_ps ps holds at TT"
    } else {
        report_line [format "%s: slew limit %.1f ps, from %s" $port $limit [join $sources " and "]]
        set limited 1
    }
    foreach kind {registers macros inputs outputs} \
        label {"register clock pins" "SRAM clock pins" "buffer and gate inputs" "buffer and gate outputs"} {
        set worst [slew_class $port $label [dict get $tree $kind] $limit]
        set worst_slew [expr {max($worst_slew, $worst)}]
    }
}

# Add the timer's own skew figures
if {$built} {
    foreach check {setup hold} {
        tee -quiet -variable skew_text [list report_clock_skew -$check -digits 1]
        foreach line [split [string trim $skew_text] \n] {
            if {[string trim $line] ne ""} {
                report_line "  $line"
            }
        }
    }
}
if {$limited} {
    report_close [format "worst clock slew %.1f ps, %d pins over the limit" $worst_slew $over_limit]
} else {
    report_close [format "worst clock slew %.1f ps, no limit at %s" $worst_slew $corner]
}

# Count SLVT four-input AOI and OAI cells on near-critical setup paths
if {$mode eq "func" && $corner eq "SS"} {
    report_open slvt_aoi_oai
    set names {}
    foreach cell [get_lib_cells {*/AOI*_ASAP7_75t_SL */OAI*_ASAP7_75t_SL}] {
        set inputs 0
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input"} {
                incr inputs
            }
        }
        if {$inputs == 4} {
            lappend names [get_name $cell]
        }
    }
    set names [lsort -unique $names]
    report_line "[llength $names] SLVT four-input AOI and OAI cells: [join $names { }]"
    if {[llength $names] == 0} {
        report_problem "no SLVT four-input AOI or OAI cell in the Liberty files"
    }
    report_line [expr {$built ? "clocks propagated" : "clocks ideal, since a tree is not built"}]
    set total 0
    set near {}
    foreach name $names {
        foreach inst [get_cells -quiet * -filter "ref_name == $name"] {
            incr total
            set output [get_pins -of_objects $inst -filter "direction == output"]
            set slack [get_property $output slack_max]
            if {$slack < $near_critical_ps} {
                lappend near [list $slack $name [get_full_name $inst]]
            }
        }
    }
    foreach entry [lrange [lsort -real -index 0 $near] 0 19] {
        report_line [format "  %8.1f ps  %-24s %s" {*}$entry]
    }
    report_line "[llength $near] of $total such instances on setup paths within $near_critical_ps ps of failing at SS"
    report_close "[llength $near] SLVT four-input AOI and OAI cells within $near_critical_ps ps of failing"
}
exit $report_failed
