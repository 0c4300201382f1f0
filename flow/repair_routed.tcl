# pdcch repair of a routed database

# Report progress with the elapsed time
source flow/views.tcl
source flow/port_references.tcl
set script_path [info script]
set start_seconds [clock seconds]
proc progress {step} {
    puts [format "repair_routed: %s after %d s" $step [expr {[clock seconds] - $::start_seconds}]]
}

# An environment variable, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Stop on a missing input file
proc require_file {name path} {
    if {![file isfile $path]} {
        error "repair_routed: $name file $path not found"
    }
    return $path
}

# RC settings and extraction rules
set rc_tcl [require_file RC_TCL [setting RC_TCL $rc_tcl]]
set rcx_rules [require_file RCX_RULES [setting RCX_RULES $rcx_rules]]

# Read a database and its timing views. Both modes time the clock tree as built.
proc read_design {database sdc} {
    read_views {SS FF}
    read_db $database
    set ::clock_tree_built 1
    set ::session_sdc $sdc
    read_constraints $sdc
    source $::rc_tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Read one SPEF for each corner: read once, the fast corner's hold came out 6 ps off sign-off's
proc read_parasitics {spef} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    reread_port_references $::session_sdc
}

# Worst slack of one corner, or "none" where no path is timed
proc worst_slack {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    if {$path eq ""} {
        return none
    }
    return [sta::format_time [$path slack] 1]
}

# Hold figures of the mode that is loaded
proc hold_figures {} {
    set figures [dict create]
    foreach corner {SS FF} {
        dict set figures "hold WNS at $corner ps" [worst_slack min $corner]
    }
    dict set figures "hold TNS ps" [sta::format_time [sta::total_negative_slack_cmd min] 1]
    dict set figures "hold endpoints failing" [sta::endpoint_violation_count min]
    return $figures
}

# ---------------------------------------------------------------------------
# Sessions that the stage starts for itself. Extraction runs apart from the session that routes: it rewrites the
# wires of every net (it merges each net's wire paths), and detailed routing then reads them with a violation at
# nearly every shape. Shift mode is timed apart, since one session holds one mode's constraints (OpenSTA cannot
# replace the first mode's port budgets with the second's).
# ---------------------------------------------------------------------------

if {[info exists ::env(REPAIR_CHILD)]} {
    switch $::env(REPAIR_CHILD) {
        extract {
            # As the final stage extracts
            read_views {SS FF}
            read_db $::env(REPAIR_CHILD_DB)
            source $rc_tcl
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $rcx_rules
            write_spef $::env(REPAIR_CHILD_SPEF)
        }
        shift {
            read_design $::env(REPAIR_CHILD_DB) constraints/pdcch_shift.sdc
            read_parasitics $::env(REPAIR_CHILD_SPEF)
            set channel [open $::env(REPAIR_CHILD_OUT) w]
            dict for {key value} [hold_figures] {
                puts $channel [list $key $value]
            }
            close $channel
        }
        default {
            error "repair_routed: unknown child session $::env(REPAIR_CHILD)"
        }
    }
    exit 0
}

# Run this script in a session of its own, for a task above
proc run_child {task database spef {out ""}} {
    array set ::env [list REPAIR_CHILD $task REPAIR_CHILD_DB $database REPAIR_CHILD_SPEF $spef REPAIR_CHILD_OUT $out]
    try {
        exec [info nameofexecutable] -no_init -exit $::script_path >@ stdout 2>@ stderr
    } finally {
        unset ::env(REPAIR_CHILD) ::env(REPAIR_CHILD_DB) ::env(REPAIR_CHILD_SPEF) ::env(REPAIR_CHILD_OUT)
    }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

foreach name {INPUT_DB OUTPUT_DB} {
    if {[setting $name ""] eq ""} {
        error "repair_routed: $name is not set"
    }
}
set input_db [require_file INPUT_DB $::env(INPUT_DB)]
set output_db $::env(OUTPUT_DB)
if {[file normalize $output_db] eq [file normalize $input_db]} {
    error "repair_routed: OUTPUT_DB must not be INPUT_DB"
}
set output_root [file rootname $output_db]
set stage_report_dir [setting REPORT_DIR $report_dir]
file mkdir [file dirname $output_db] $stage_report_dir
set dont_use_file [require_file DONT_USE [setting DONT_USE $dont_use_file]]
foreach name {SETUP_MARGIN_PS HOLD_MARGIN_PS MIN_FREE_GB CLOCK_SLEW_PS} default {5 5 0 0} {
    set value [setting $name $default]
    if {![string is double -strict $value]} {
        error "repair_routed: $name is not a number: $value"
    }
    set settings($name) $value
}
set swap_banned [setting SWAP_BANNED 0]
if {$swap_banned ni {0 1}} {
    error "repair_routed: SWAP_BANNED must be 0 or 1, not $swap_banned"
}

# The dont-use list of this run replaces the flow's
set dont_use {}
set channel [open $dont_use_file]
foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
        lappend dont_use $line
    }
}
close $channel

read_design $input_db constraints/pdcch_func.sdc
# A name of a flavour that the flow reads must be in its libraries; the updated kit's list also names the cells of
# flavours that the flow never reads (such as the SRAM flavour), which are left out
set flow_flavours [join $flavours |]
set not_read {}
set kept {}
foreach name $dont_use {
    if {[llength [get_lib_cells -quiet $name]]} {
        lappend kept $name
    } elseif {[regexp "_ASAP7_75t_($flow_flavours)\$" $name]} {
        error "repair_routed: $dont_use_file names $name, which no library holds"
    } else {
        lappend not_read $name
    }
}
# Apply the dont-use list and the routing layers
puts "repair_routed: [llength $kept] banned cells in the libraries read, [llength $not_read] of flavours not read"
set dont_use $kept
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
set block [ord::get_db_block]
puts "repair_routed: $input_db to $output_db, [llength $dont_use] banned cells, RC $rc_tcl, rules $rcx_rules"
puts [format "repair_routed: setup margin %s ps, hold margin %s ps, swap banned cells %s" \
    $settings(SETUP_MARGIN_PS) $settings(HOLD_MARGIN_PS) $swap_banned]

# Standard cells, without macros, taps and fill
proc is_standard_cell {master} {
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Take out fill, which a database after the final stage holds, so that the repair has room
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
    }
}
if {$fill_count} {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            error "repair_routed: remove_fillers left fill cell [$inst getName]"
        }
    }
}
puts "repair_routed: $fill_count fill cells removed"

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

# Extract a written database in a session of its own, and read its parasitics here
proc extract {database spef} {
    file delete $spef
    run_child extract $database $spef
    read_parasitics $spef
}

# Setup, hold, slew and capacitance figures of the mode that is loaded
proc timing_figures {} {
    set figures [dict create]
    foreach corner {SS FF} {
        dict set figures "setup WNS at $corner ps" [worst_slack max $corner]
    }
    dict set figures "setup TNS ps" [sta::format_time [sta::total_negative_slack_cmd max] 1]
    dict set figures "setup endpoints failing" [sta::endpoint_violation_count max]
    set figures [dict merge $figures [hold_figures]]
    dict set figures "slew violations" [sta::max_slew_violation_count]
    dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
    return $figures
}

# Shift-mode hold of a written database in a session of its own
proc shift_figures {database spef} {
    set out [file rootname $spef]_shift.txt
    file delete $out
    run_child shift $database $spef $out
    set figures [dict create]
    set channel [open $out]
    foreach line [split [string trim [read $channel]] \n] {
        dict set figures [lindex $line 0] [lindex $line 1]
    }
    close $channel
    file delete $out
    if {[dict size $figures] != 4} {
        error "repair_routed: the shift-mode check of $database gave [dict size $figures] figures, not 4"
    }
    return $figures
}

# Time the input in both modes
extract $input_db ${output_root}_input.spef
set figures(func_before) [timing_figures]
dict for {key value} $figures(func_before) {
    puts "repair_routed: before, func $key $value"
}
progress "extraction"
set figures(shift_before) [shift_figures $input_db ${output_root}_input.spef]
dict for {key value} $figures(shift_before) {
    puts "repair_routed: before, shift $key $value"
}
progress "shift-mode check of the input"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Each instance's master, location and orientation, and each net's pins
proc instance_records {} {
    set records [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $records
}

# A master's outline and pin shapes. The flavours of a cell share them, so a swap between flavours keeps the
# cell's place and wires.
proc master_layout {name} {
    if {![info exists ::master_layouts($name)]} {
        set master [[ord::get_db] findMaster $name]
        set layout [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend layout [list [$mterm getName] [lsort $shapes]]
        }
        set ::master_layouts($name) [lsort $layout]
    }
    return $::master_layouts($name)
}

# An instance record with its master's layout in place of the master's name
proc placed_layout {record} {
    return [list [master_layout [lindex $record 0]] {*}[lrange $record 1 end]]
}

# Each net's pins as instance and terminal names
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend names [list {} [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Record the input's instances, pins and standard-cell count
set instances_before [instance_records]
set pins_before [net_pins]
set input_cells 0
foreach inst [$block getInsts] {
    if {[is_standard_cell [$inst getMaster]]} {
        incr input_cells
    }
}

# Check a master against the dont-use list
proc is_allowed {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Drive strength of a drive suffix: p5 is 0.5, 5p33 is 5.33, 12f is 12
proc drive_value {drive} {
    return [expr {double([string map {p . f {}} [regsub {^p} $drive 0p]])}]
}

# An allowed master of the same function and family for a banned one: its LVT twin, else the nearest integer
# drive of its own flavour (at or above its drive first), else the nearest integer drive in LVT
proc swap_target {name} {
    set family {^(.+)x(p[0-9]+|[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$}
    if {![regexp $family $name -> base drive flavour]} {
        return ""
    }
    set cell [lindex [get_lib_cells $name] 0]
    set candidates {}
    if {$flavour ne "L"} {
        lappend candidates [list 0 0 ${base}x${drive}_ASAP7_75t_L]
    }
    foreach other [get_lib_cells ${base}x*] {
        set other_name [get_name $other]
        if {![regexp $family $other_name -> other_base other_drive other_flavour]} continue
        if {$other_base ne $base || ![regexp {^[0-9]+f?$} $other_drive]} continue
        if {$other_flavour ne $flavour && $other_flavour ne "L"} continue
        set rank [expr {$other_flavour eq $flavour ? 1 : 2}]
        set step [expr {[drive_value $other_drive] - [drive_value $drive]}]
        set distance [expr {$step >= 0 ? $step : 1000 - $step}]
        lappend candidates [list $rank $distance $other_name]
    }
    foreach candidate [lsort -index 0 -integer [lsort -index 1 -real $candidates]] {
        set target [lindex $candidate 2]
        set target_cell [lindex [get_lib_cells -quiet $target] 0]
        if {$target_cell ne "" && [is_allowed $target] && [sta::equiv_cells $cell $target_cell]} {
            return $target
        }
    }
    return ""
}

# Swap banned cells first, while the database still shows their nets' wires
set swapped 0
set unswapped {}
set banned_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_allowed $name]} continue
    incr banned_count
    if {!$swap_banned} continue
    set target [swap_target $name]
    if {$target eq ""} {
        lappend unswapped [$inst getName]
        continue
    }
    replace_cell [$inst getName] $target
    incr swapped
}
puts "repair_routed: $banned_count banned cells, $swapped swapped, [llength $unswapped] without an allowed twin"
foreach name [lrange $unswapped 0 19] {
    puts "repair_routed: no allowed twin for $name ([[[$block findInst $name] getMaster] getName])"
}

# The incremental global route follows the repair from here on. The swaps above come before it, since it would
# destroy the wires of every net on a swapped cell, also where the swap kept the pins in place.
global_route -start_incremental

# Groups of pins (name, x, y, slew), split along the longer side at its widest gap until each spans at most span
# database units
proc repeater_groups {pins span} {
    set xs [lmap entry $pins {lindex $entry 1}]
    set ys [lmap entry $pins {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] < 2 || max($width, $height) <= $span} {
        return [list $pins]
    }
    set pins [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    # Split at the widest gap between neighbours along that side, so that a cluster stays together
    set axis [expr {$width >= $height ? 1 : 2}]
    set half 1
    set widest -1
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set gap [expr {[lindex $pins $i $axis] - [lindex $pins [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set half $i
        }
    }
    return [concat [repeater_groups [lrange $pins 0 [expr {$half - 1}]] $span] \
        [repeater_groups [lrange $pins $half end] $span]]
}

# Clock buffer and gate inputs whose edge is too slow on the extracted wires: a buffer of the driver's master
# halfway along the wire to each, which adds one level to that branch. Run r09's routed tree had two such inputs,
# 74.7 and 67.7 ps at TT, on the trunk net that feeds the west quarter; the tree's stage judged them on estimated
# M5 wires, and a stronger driver gained 2 ps, since the wire's resistance sets the edge.
set clock_repeaters 0
if {$settings(CLOCK_SLEW_PS) > 0} {
    set slow {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match clkbuf* [$inst getName]] && [string match BUF* $master_name]} {
            set pin_name A
        } elseif {[string match ICG* $master_name]} {
            set pin_name CLK
        } else {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $settings(CLOCK_SLEW_PS)} {
            lappend slow [list $inst $pin_name $slew]
        }
    }
    # Release 2.1 (macro_clock_gates) also takes register clock pins, and gives the slow pins of one driver one
    # buffer together at their centre, split along the longer side at its widest gap until a group spans at most 30
    # um. Run r24's repair gave each of 18 slow inputs on one leaf net a buffer of its own, which left the leaf
    # driving 18 buffer inputs at 87 ps at SS.
    set grouped [expr {[info exists ::macro_clock_gates] && $::macro_clock_gates}]
    if {$grouped} {
        foreach pin [all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew > $settings(CLOCK_SLEW_PS)} {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                lappend slow [list $inst [get_property $pin lib_pin_name] $slew]
            }
        }
        set by_driver [dict create]
        foreach entry $slow {
            lassign $entry inst pin_name slew
            set net [[$inst findITerm $pin_name] getNet]
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} {
                puts "repair_routed: clock input [$inst getName]/$pin_name at [format %.1f $slew] ps has no cell driving it; left"
                continue
            }
            lassign [$inst getLocation] load_x load_y
            dict lappend by_driver [$driver getName] [list "[$inst getName]/$pin_name" $load_x $load_y $slew]
        }
        set dbu [$block getDbUnitsPerMicron]
        dict for {driver_name pins} $by_driver {
            set driver [$block findInst $driver_name]
            lassign [$driver getLocation] driver_x driver_y
            foreach group [repeater_groups $pins [expr {30 * $dbu}]] {
                set sum_x 0
                set sum_y 0
                set load_pins {}
                foreach entry $group {
                    incr sum_x [lindex $entry 1]
                    incr sum_y [lindex $entry 2]
                    lappend load_pins [get_pins [lindex $entry 0]]
                }
                set x [expr {double($sum_x) / [llength $group] / $dbu}]
                set y [expr {double($sum_y) / [llength $group] / $dbu}]
                if {[llength $group] == 1} {
                    set x [expr {($driver_x / double($dbu) + $x) / 2.0}]
                    set y [expr {($driver_y / double($dbu) + $y) / 2.0}]
                }
                set master [[$driver getMaster] getName]
                if {![string match BUF* $master]} {
                    set master BUFx12f_ASAP7_75t_L
                }
                insert_buffer -buffer_cell $master -load_pins $load_pins -location [list $x $y] \
                    -buffer_name clkbuf_repeat_$clock_repeaters
                puts [format "repair_routed: %d clock inputs of %s up to %.1f ps: buffer at (%.1f, %.1f) um" \
                    [llength $group] $driver_name [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]] $x $y]
                incr clock_repeaters
            }
        }
        set slow {}
    }
    foreach entry $slow {
        lassign $entry inst pin_name slew
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            puts "repair_routed: clock input [$inst getName]/$pin_name at [format %.1f $slew] ps has no cell driving it; left"
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lassign [$inst getLocation] load_x load_y
        set x [expr {($driver_x + $load_x) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {($driver_y + $load_y) / 2.0 / [$block getDbUnitsPerMicron]}]
        insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins "[$inst getName]/$pin_name"] \
            -location [list $x $y] -buffer_name clkbuf_repeat_$clock_repeaters
        puts [format "repair_routed: clock input %s/%s at %.1f ps: buffer at (%.1f, %.1f) um from %s" \
            [$inst getName] $pin_name $slew $x $y [$driver getName]]
        incr clock_repeaters
    }
    puts "repair_routed: $clock_repeaters clock buffers inserted for input slew over $settings(CLOCK_SLEW_PS) ps at SS"
}

# Repair on the extracted wires. The nets that the repair creates have no parasitics until they are routed
# (EST-0027), so slew and capacitance keep 10% in hand, and hold buffers are few.
set repair_slew_margin_pct 10
set repair_cap_margin_pct 10
set repair_hold_buffer_percent 1
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_cap_margin_pct

# repair_design judges each net on its own placement estimate, not on the extracted wires: in run r10 it left a
# lane clock gate's SE pin at 337 ps against the 320 ps limit, at the far end of a 107 um scan-enable branch. Each
# pin still over its limit on the extracted wires gets a buffer halfway along the wire from its driver.
set slew_buffer BUFx6f_ASAP7_75t_L
tee -variable slew_report {report_check_types -max_slew -violators -digits 1}
set slew_repeaters 0
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name limit slew slack]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set driver ""
    foreach candidate [[[$load_inst findITerm [get_property $pin lib_pin_name]] getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq ""} {
        puts "repair_routed: slew $slew ps at $pin_name without a cell driving it; left"
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$load_inst getLocation] load_x load_y
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location [list $x $y] -buffer_name slew_repeat_$slew_repeaters
    puts [format "repair_routed: slew %s ps at %s (limit %s): buffer at (%.1f, %.1f) um from %s" $slew $pin_name $limit \
        $x $y [$driver getName]]
    incr slew_repeaters
}
puts "repair_routed: $slew_repeaters buffers for pins over their slew limit on the extracted wires"

repair_timing -setup -setup_margin $settings(SETUP_MARGIN_PS) -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $settings(HOLD_MARGIN_PS) -max_buffer_percent $repair_hold_buffer_percent
progress "repair"

# Legalize only new and resized cells: every other placed cell, one swapped between flavours too, is locked
# meanwhile. Long moves are allowed, as in the route stage, for buffers on the north SRAMs' pins inside channels
# without rows.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name]} continue
    set master_before [lindex [dict get $instances_before $name] 0]
    if {[master_layout $master_before] eq [master_layout [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set max_displacement {1000 300}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
progress "legalization"

# Destroy the wires of the nets whose pins were added, removed or moved
set instances_after [instance_records]
set pins_after [net_pins]
set changed_nets {}
dict for {name pins} $pins_after {
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        set inst [lindex $pin 0]
        if {$changed || $inst eq ""} continue
        if {![dict exists $instances_before $inst] || [placed_layout [dict get $instances_before $inst]]
            ne [placed_layout [dict get $instances_after $inst]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend changed_nets $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "repair_routed: [llength $changed_nets] nets with added, removed or moved pins"

# The incremental global route destroys the wires of every net that the repair touched, also of a net whose pins
# stayed in place, such as a 72-pin scan enable on a cell swapped between flavours. So every other net's wire is
# detached from its net meanwhile, and attached again after.
set changed [dict create]
foreach name $changed_nets {
    dict set changed $name 1
}
set held_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $changed [$net getName]]} {
        $wire detach
        lappend held_wires $net $wire
    }
}
global_route -end_incremental -verbose -congestion_report_file $stage_report_dir/repair_routed_congestion.rpt
foreach {net wire} $held_wires {
    if {[$net getWire] ne "NULL"} {
        error "repair_routed: the global route gave net [$net getName] a wire"
    }
    $wire attach $net
}
unset held_wires
progress "incremental global route"

# ---------------------------------------------------------------------------
# Detailed routing of the changed nets
# ---------------------------------------------------------------------------

# Every net without wires must have guides. The nets that keep their wires keep their guides too: the router leaves
# them alone in its first three passes, and later it may rip up and route again one next to a violation.
proc routable {net} {
    return [expr {![$net isSpecial] && [$net getTermCount] > 1 && ![$net isConnectedByAbutment]}]
}
set to_route {}
set without_guides {}
foreach net [$block getNets] {
    if {![routable $net] || [$net getWire] ne "NULL"} continue
    lappend to_route [$net getName]
    if {![llength [$net getGuides]]} {
        lappend without_guides [$net getName]
    }
}
if {[llength $without_guides]} {
    error "repair_routed: [llength $without_guides] nets to route have no guides: [lrange $without_guides 0 9]"
}
puts "repair_routed: [llength $to_route] nets to route"

# The speed grade's releases (2.0 and 2.1, which make runs with GRADE set) are new layouts, not ECOs: once an edit
# has changed any net, every signal net is routed again from its guides, as the route stage routed them. In release
# 2.0's layout with the STATUS mend, routing only the 43 changed nets stopped twice with DRT-1231 on untouched pins
# and then left 131 violations between kept wires and the pins and rails of untouched cells (the reg_clk delay line
# among them), after 70 minutes; the route stage's full detailed route had ended with none.
set full_route [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" && [llength $to_route] > 0}]
proc destroy_signal_wires {} {
    set without_guides {}
    foreach net [$::block getNets] {
        if {[routable $net] && ![llength [$net getGuides]]} {
            lappend without_guides [$net getName]
        }
    }
    if {[llength $without_guides]} {
        error "repair_routed: [llength $without_guides] nets have no guides to route again from: [lrange $without_guides 0 9]"
    }
    set destroyed 0
    foreach net [$::block getNets] {
        if {![routable $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}
if {$full_route} {
    puts "repair_routed: every signal net routed again ([destroy_signal_wires] wires removed)"
}

# Wait for memory if asked: detailed routing of the whole block took 27 GB
proc available_gb {} {
    set channel [open /proc/meminfo]
    set text [read $channel]
    close $channel
    regexp -line {^MemAvailable:\s+([0-9]+) kB} $text -> kilobytes
    return [expr {$kilobytes / 1048576.0}]
}
while {[available_gb] < $settings(MIN_FREE_GB)} {
    puts [format "repair_routed: %.1f GB available, waiting for %s GB" [available_gb] $settings(MIN_FREE_GB)]
    after 300000
}

# Route with the route stage's settings. However few nets changed, the router visits the whole block in each of
# its first three passes, which takes 14 minutes of pin access and about 35 minutes a pass at 4 threads, and 28 GB.
# The router can stop with DRT-1231 (a pin without an access point) on a net that keeps its wires (a 72-pin scan
# enable of this block, 35 minutes into its first pass): such a net is routed again too, and the router runs once
# more.
set detailed_route_iterations 64
set drc_report $stage_report_dir/repair_routed_drc.rpt
set access_nets {}
for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    set command [list detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_iterations -verbose 1]
    if {![catch {tee -variable ::route_log $command} message options]} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::route_log]
    if {$attempt == 3 || ![llength $pins]} {
        error $message [dict get $options -errorinfo]
    }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            error "repair_routed: DRT-1231 names pin $pin, which has no net"
        }
        puts "repair_routed: pin $pin has no access point, net [$net getName] is routed again"
        lappend access_nets [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
unset ::route_log
progress "detailed route"

# Count the violations in the router's report, and the signal nets that they name
proc drc_findings {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source $sources {
            set name [regsub {^(net|inst|iterm|bterm|obs):} $source {}]
            set kind [expr {[regexp {^(\w+):} $source -> kind] ? $kind : "net"}]
            if {$kind eq "net"} {
                set net [$::block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets $name 1
                }
            } elseif {$kind eq "inst"} {
                set inst [$::block findInst $name]
                if {$inst eq "NULL"} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set nets [$net getName] 1
                    }
                }
            }
        }
    }
    return [list [regexp -all -line {^\s*violation type} $text] [dict keys $nets]]
}
lassign [drc_findings $drc_report] violations violation_nets

# Where the router leaves violations after routing only the changed nets, route every signal net again from its
# guides, once (see full_route above)
if {$violations > 0 && !$full_route} {
    puts "repair_routed: $violations routing violations, naming [llength $violation_nets] signal nets; every signal net routed again ([destroy_signal_wires] wires removed)"
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_iterations -verbose 1
    lassign [drc_findings $drc_report] violations violation_nets
    progress "full detailed route"
}

# Count the nets that the router left without wires
set open_nets {}
foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
puts "repair_routed: $violations routing violations, [llength $open_nets] open nets"

# Write the repaired database and its constraints
write_db $output_db
write_sdc $output_root.sdc
progress "written"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# Time the output in both modes
extract $output_db $output_root.spef
set figures(func_after) [timing_figures]
progress "extraction"
set figures(shift_after) [shift_figures $output_db $output_root.spef]
progress "shift-mode check of the output"

# Write the figures before and after side by side
set channel [open $stage_report_dir/repair_routed_timing.txt w]
puts $channel "# Extracted with $rcx_rules, RC from $rc_tcl; before: $input_db, after: $output_db"
puts $channel [format "%-34s %12s %12s" figure before after]
foreach mode {func shift} {
    dict for {key value} $figures(${mode}_before) {
        set line [format "%-34s %12s %12s" "$mode $key" $value [dict get $figures(${mode}_after) $key]]
        puts $channel $line
        puts "repair_routed: $line"
    }
}
close $channel

# Changes by instance, against the input's standard cells
set counts [dict create added 0 removed 0 resized 0 moved 0]
set resized_list {}
dict for {name record} $instances_after {
    if {![dict exists $instances_before $name]} {
        dict incr counts added
        continue
    }
    set before [dict get $instances_before $name]
    if {[lindex $before 0] ne [lindex $record 0]} {
        dict incr counts resized
        lappend resized_list "resized $name [lindex $before 0] to [lindex $record 0]"
    }
    if {[lrange $before 1 end] ne [lrange $record 1 end]} {
        dict incr counts moved
    }
}
dict for {name record} $instances_before {
    if {![dict exists $instances_after $name] && ![string match FILLER* [lindex $record 0]]} {
        dict incr counts removed
    }
}
set channel [open $stage_report_dir/repair_routed_changes.txt w]
puts $channel "# $input_db to $output_db; shares of the input's $input_cells standard cells"
dict for {key value} $counts {
    set line [format "instances %-8s %6d  %6.3f%%" $key $value [expr {100.0 * $value / $input_cells}]]
    puts $channel $line
    puts "repair_routed: $line"
}
foreach line [list \
    "banned cells $banned_count, swapped $swapped, without an allowed twin [llength $unswapped]" \
    "fill cells removed $fill_count" \
    "nets with added, removed or moved pins [llength $changed_nets]" \
    "nets routed again [expr {[llength $to_route] + [llength $access_nets]}]" \
    "nets routed again for DRT-1231 [llength $access_nets]" \
    "routing violations $violations" \
    "open nets [llength $open_nets]"] {
    puts $channel $line
    puts "repair_routed: $line"
}
foreach line $resized_list {
    puts $channel $line
}
foreach name $access_nets {
    puts $channel "routed again for DRT-1231 $name"
}
close $channel

# Fail on what makes the database unusable, and on shift-mode hold that the repair broke
if {$violations || [llength $open_nets]} {
    error "repair_routed: $violations routing violations and [llength $open_nets] open nets after detailed routing"
}
foreach corner {SS FF} {
    set key "hold WNS at $corner ps"
    set before [dict get $figures(shift_before) $key]
    set after [dict get $figures(shift_after) $key]
    if {[string is double -strict $after] && $after < 0 && (![string is double -strict $before] || $before >= 0)} {
        error "repair_routed: the repair left shift-mode hold at $corner at $after ps (before: $before ps)"
    }
}
progress "done"
