# pdcch stage report

# Read the stage's database, constraints and parasitics
source flow/views.tcl
source flow/port_references.tcl
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
read_views $corners
read_db $::env(DATABASE)
set_dont_use $dont_use
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints constraints/pdcch_$mode.sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    estimate_parasitics -placement
}
reread_port_references constraints/pdcch_$mode.sdc
set stage ${stage}_${mode}_[join $corners _]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
puts "report: timing"

# Slack by corner
foreach corner $corners {
    # A path end lives only until the next search, so its slack is read at once
    foreach {check delay} {setup max hold min} {
        set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
        lappend lines [format "%s WNS at %s %s ps" $check $corner [sta::format_time [$worst slack] 1]]
    }
}
lappend lines "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
lappend lines "hold TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
lappend lines "setup endpoints failing [sta::endpoint_violation_count max]"
lappend lines "hold endpoints failing [sta::endpoint_violation_count min]"

puts "report: clocks"
# Insertion delay, skew and slew at the register clock pins, by clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set slews {}
    foreach pin [all_registers -clock $name -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max]
    }
    if {![llength $arrivals]} continue
    set arrivals [lsort -real $arrivals]
    lappend lines [format "clock %s: %d register pins, latency %.1f to %.1f ps, spread %.1f ps, worst slew %.1f ps" \
        $name [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [tcl::mathfunc::max {*}$slews]]
}

set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
lappend lines "register clock pins without a clock [expr {[llength [all_registers -clock_pins]] - [dict size $clocked]}]"

puts "report: cells"
# Cells by kind and flavour
set counts [dict create cells 0 clock_buffers 0 hold_buffers 0 buffers_inverters 0 L 0 R 0 SL 0 banned 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
    dict incr counts $flavour
    if {[string match clkbuf* [$inst getName]]} {
        dict incr counts clock_buffers
    } elseif {[string match hold* [$inst getName]]} {
        dict incr counts hold_buffers
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        dict incr counts buffers_inverters
    }
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            dict incr counts banned
            break
        }
    }
}
dict for {key value} $counts {
    lappend lines "$key $value"
}
lappend lines [format "cell_area_um2 %.1f" $area]
lappend lines [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
tee -quiet -variable design_area report_design_area
lappend lines [string trim $design_area]

set channel [open $report_dir/${stage}_summary.txt w]
foreach line $lines {
    puts $channel $line
    puts "$stage: $line"
}
close $channel

puts "report: paths"
# Worst paths of each kind
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_setup_path.txt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_hold_path.txt
report_clock_skew -digits 1 > $report_dir/${stage}_skew.txt
