# pdcch placed design checks

source flow/views.tcl
read_views SS
set mode $::env(MODE)
set database $::env(DATABASE)
read_db $database
# The gates' held enables are released as sign-off times them, so the registers behind them count in every mode
set ::release_held_gates 1
read_constraints constraints/pdcch_$mode.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 19] {
            puts "  $problem"
        }
    } else {
        puts "pass $name"
    }
}
puts "checks: $database in mode $mode"

# Check that every endpoint and port is constrained
set unconstrained {}
set unbounded {}
set other {}
set deselected 0
set held_enables 0

# Whether the net into a pin carries a constant of the mode, from a driver or from a port under case analysis
proc held_by_mode {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [expr {[sta::pin_sim_logic_value $driver] in {0 1}}]
    }
    return [expr {[llength [get_ports -quiet -of_objects $net]] > 0 && [sta::pin_sim_logic_value $pin] eq "X"}]
}

# Whether every path to an endpoint is bounded by set_max_delay
proc bounded {pin} {
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 100 -unique_paths_to_endpoint]
    foreach path_end $ends {
        if {![$path_end is_path_delay]} {
            return 0
        }
    }
    return [expr {[llength $ends] > 0}]
}
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $finding 0]
    set objects [lrange $finding 1 end]
    if {[string match "*unconstrained endpoints*" $message]} {
        foreach name $objects {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            # Scan inputs stay open until the chains are stitched, so only they may lack a path
            if {[$pin net] eq "NULL" && [get_property $pin lib_pin_name] eq "SI"} continue
            # Shift mode selects the scan input, so a scan flop's functional input need not be timed there. The
            # registers behind the clock gates are timed in shift mode, since read_constraints releases the gates'
            # held test enables.
            set scan_data [expr {[get_property $pin lib_pin_name] eq "D" && [string match SDFH* [get_property [$pin instance] ref_name]]}]
            if {$mode eq "shift" && $scan_data} {
                incr deselected
                continue
            }
            # A clock gate's enable that the mode holds is timed as unknown, so that the gate passes edges, and
            # then has no arrival of its own
            if {[get_property $pin lib_pin_name] in {ENA SE} && [string match ICG* [get_property [$pin instance] ref_name]]
                && [held_by_mode $pin]} {
                incr held_enables
                continue
            }
            if {[bounded $pin]} continue
            lappend unconstrained $name
        }
    } elseif {[string match "*missing set_input_delay*" $message]} {
        # An asynchronous input has no input delay, so it must be bounded by set_max_delay on every path
        foreach name $objects {
            set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
            if {![llength $ends]} {
                lappend unbounded $name
            }
            foreach path_end $ends {
                if {![$path_end is_path_delay]} {
                    lappend unbounded "$name to [get_full_name [$path_end pin]]"
                }
            }
        }
    } else {
        lappend other "$message $objects"
    }
}
if {$deselected} {
    puts "  $deselected scan flop data inputs left out in shift mode"
}
if {$held_enables} {
    puts "  $held_enables clock gate enables held by the mode left out"
}
verdict "unconstrained endpoints" $unconstrained
verdict "asynchronous inputs without a bound" $unbounded
verdict "other constraint findings" $other

# Check that every macro is placed, inside the core, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set illegal {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    foreach {placed placed_box} $boxes {
        if {[$box xMin] < [lindex $placed_box 2] && [lindex $placed_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $placed_box 3] && [lindex $placed_box 1] < [$box yMax]} {
            lappend illegal "$name overlaps $placed"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict "illegal macros" $illegal
if {[catch {check_placement -verbose} message]} {
    verdict "legal placement" [list $message]
} else {
    verdict "legal placement" {}
}

# Check that every supply pin is on its net, since the floorplan has traced the grid itself
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "unconnected supply pins" $loose

if {$failures} {
    puts "checks: $failures failed"
    exit 1
}
puts "checks: all passed"
