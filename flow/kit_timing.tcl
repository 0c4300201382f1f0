# Routed timing on given extraction rules

# Check the settings
source flow/views.tcl
foreach name {DATABASE RULES CORNER MODE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "kit_timing: $name is not set"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
if {$corner ni {SS FF TT}} {
    error "kit_timing: unknown corner $corner"
}
if {$mode ni {func shift}} {
    error "kit_timing: unknown mode $mode"
}
foreach file [list $::env(DATABASE) $::env(RULES)] {
    if {![file isfile $file]} {
        error "kit_timing: $file not found"
    }
}
file mkdir [file dirname $report]
puts "kit_timing: $::env(DATABASE) at $corner in $mode mode on $::env(RULES)"

# Load one corner only
read_views [list $corner]
read_db $::env(DATABASE)

# Set the via resistance per cut in ohms as sign-off extraction does: the kit's setRC.tcl values, V9 as V8
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
        error "kit_timing: no layer $layer in the technology"
    }
    $cut setResistance $ohms
}

# Extract the routed wires with the given rules, and time on the written parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
set spef [file rootname $report].spef
write_spef $spef
read_spef $spef

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
read_constraints constraints/pdcch_$mode.sdc
set_propagated_clock [all_clocks]

# Report lines
set lines {}
proc record {line} {
    lappend ::lines $line
    puts "kit_timing: $line"
}

# Slack, failing endpoints and electrical limits
record "database $::env(DATABASE)"
record "rules $::env(RULES)"
record "corner $corner mode $mode"
foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set wns [expr {$worst eq "" ? "none" : [sta::format_time [$worst slack] 1]}]
    record "$check WNS $wns ps"
    record "$check TNS [sta::format_time [sta::total_negative_slack_cmd $delay] 1] ps"
    record "$check failing endpoints [sta::endpoint_violation_count $delay]"
}
record "max slew violations [sta::max_slew_violation_count]"
record "max capacitance violations [sta::max_capacitance_violation_count]"

# Count setup endpoints whose slack is under each margin, failing ones included
set margins {10 20 30 45}
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [tcl::mathfunc::max {*}$margins]]
foreach margin $margins {
    set count 0
    foreach path_end $near {
        if {[sta::time_sta_ui [$path_end slack]] < $margin} {
            incr count
        }
    }
    record "setup endpoints under $margin ps slack $count"
}

# Count instances of the banned cells by master
if {[info exists ::env(BANNED)] && $::env(BANNED) ne ""} {
    set channel [open $::env(BANNED)]
    set banned {}
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            dict set banned $line 0
        }
    }
    close $channel
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $banned $master]} {
            dict incr banned $master
            incr total
        }
    }
    record "banned instances $total"
    dict for {master count} $banned {
        if {$count} {
            record "banned instances of $master $count"
        }
    }
}

# List the worst endpoints of each check
set channel [open $report w]
foreach line $lines {
    puts $channel "kit_timing: $line"
}
foreach {check delay} {setup max hold min} {
    puts $channel "\n20 worst $check endpoints at $corner: slack ps, endpoint, startpoint"
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $path_ends 0 19] {
        set start [get_full_name [get_property $path_end startpoint]]
        puts $channel [format "%8s  %s  %s" [sta::format_time [$path_end slack] 1] [get_full_name [$path_end pin]] \
            $start]
    }
}
close $channel
puts "kit_timing: wrote $report"
