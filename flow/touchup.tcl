# pdcch routed touch-up

source flow/views.tcl
source flow/port_references.tcl
set start_seconds [clock seconds]
proc progress {step} {
    puts [format "touchup: %s after %d s" $step [expr {[clock seconds] - $::start_seconds}]]
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
# Check the inputs and settings
foreach name {INPUT_DB INPUT_SPEF OUTPUT_DB} {
    if {[setting $name ""] eq ""} {
        error "touchup: $name is not set"
    }
}
foreach name {INPUT_DB INPUT_SPEF} {
    if {![file isfile $::env($name)]} {
        error "touchup: $name file $::env($name) not found"
    }
}
set output_db $::env(OUTPUT_DB)
set clock_slew_ps [setting TOUCHUP_CLOCK_SLEW_PS ""]
set clock_corners [setting TOUCHUP_CLOCK_CORNERS ""]
if {![string is double -strict $clock_slew_ps] || $clock_slew_ps <= 0} {
    error "touchup: TOUCHUP_CLOCK_SLEW_PS is not a positive number: $clock_slew_ps"
}
foreach corner $clock_corners {
    if {$corner ni {SS TT FF}} {
        error "touchup: TOUCHUP_CLOCK_CORNERS names $corner, not SS, TT or FF"
    }
}
if {![llength $clock_corners]} {
    error "touchup: TOUCHUP_CLOCK_CORNERS is empty"
}
set min_free_gb [setting MIN_FREE_GB 0]
set stage_report_dir [setting REPORT_DIR $report_dir]
file mkdir [file dirname $output_db] $stage_report_dir

# Read the database at SS, TT and FF on the repair stage's extraction
read_views {SS TT FF}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set ::session_sdc constraints/pdcch_func.sdc
read_constraints $::session_sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
reread_port_references $::session_sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "touchup: $::env(INPUT_DB) with $::env(INPUT_SPEF) to $output_db; clock pins over $clock_slew_ps ps at $clock_corners"

# Worst slew of a pin at one corner
proc corner_slew {pin corner} {
    array set keys [list -scenes $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge $scenes max 0 3]
            if {[string is double -strict $value]} {
                set worst [expr {max($worst, $value)}]
            }
        }
    }
    return $worst
}

# Input pins of the clock trees
proc clock_tree_inputs {} {
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "touchup: clock [get_name $clock] has source [get_full_name $source], which is no connected port"
            }
            lappend queue [get_nets [[$bterm getNet] getName]]
        }
    }
    set seen [dict create]
    set pins {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
            lappend pins $pin
            if {![regexp {^(BUF|INV|ICG|CKINV)} $master]} continue
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ni {"" NULL}} {
                    lappend queue $next
                }
            }
        }
    }
    return $pins
}

# Find tree pins over the clock limit and inputs over their slew limit
set slow {}
set tree_pins [clock_tree_inputs]
foreach pin $tree_pins {
    set worst 0.0
    foreach corner $clock_corners {
        set worst [expr {max($worst, [corner_slew $pin $corner])}]
    }
    if {$worst > $clock_slew_ps} {
        lappend slow [list [get_full_name $pin] $worst clock]
    }
}
puts "touchup: [llength $tree_pins] clock tree pins, [llength $slow] over $clock_slew_ps ps"
set clock_count [llength $slow]
tee -variable slew_report {report_check_types -max_slew -violators -digits 1}
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name limit slew slack]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[lsearch -exact -index 0 $slow $pin_name] >= 0} continue
    lappend slow [list $pin_name $slew signal]
    puts "touchup: $pin_name at $slew ps over its limit of $limit ps"
}
puts "touchup: [expr {[llength $slow] - $clock_count}] inputs over their slew limit"

# List only
if {[setting TOUCHUP_LIST_ONLY 0]} {
    foreach entry $slow {
        puts [format "touchup: would buffer %s at %.1f ps (%s)" {*}$entry]
    }
    exit 0
}

# Copy a database without such pins
if {![llength $slow]} {
    file copy -force $::env(INPUT_DB) $output_db
    write_sdc [file rootname $output_db].sdc
    set channel [open $stage_report_dir/touchup.txt w]
    puts $channel "# $::env(INPUT_DB) to $output_db: no pin over its limit, database unchanged"
    close $channel
    progress "no pin to buffer, written unchanged"
    exit 0
}

# Split pins at the widest gap until each group spans at most span
proc pin_groups {pins span} {
    set xs [lmap entry $pins {lindex $entry 1}]
    set ys [lmap entry $pins {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] < 2 || max($width, $height) <= $span} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set pins [lsort -integer -index $axis $pins]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set gap [expr {[lindex $pins $i $axis] - [lindex $pins [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [concat [pin_groups [lrange $pins 0 [expr {$cut - 1}]] $span] [pin_groups [lrange $pins $cut end] $span]]
}

# Record instances and net pins
proc instance_records {} {
    set records [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $records
}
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
set instances_before [instance_records]
set pins_before [net_pins]

# Group the pins by driver
set by_driver [dict create]
foreach entry $slow {
    lassign $entry pin_name slew kind
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq ""} {
        error "touchup: $pin_name at [format %.1f $slew] ps has no cell driving it"
    }
    lassign [$inst getLocation] x y
    dict lappend by_driver [list [$driver getName] $kind] [list $pin_name $x $y $slew]
}

# Insert a buffer halfway from each driver to each group
global_route -start_incremental
set inserted {}
set count 0
dict for {key pins} $by_driver {
    lassign $key driver_name kind
    set driver [$block findInst $driver_name]
    lassign [$driver getLocation] driver_x driver_y
    foreach group [pin_groups $pins [expr {30 * $dbu}]] {
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set x [expr {($driver_x + double($sum_x) / [llength $group]) / 2.0 / $dbu}]
        set y [expr {($driver_y + double($sum_y) / [llength $group]) / 2.0 / $dbu}]
        set driver_master [[$driver getMaster] getName]
        if {$kind eq "clock"} {
            set master [expr {[string match BUF* $driver_master] ? $driver_master : "BUFx12f_ASAP7_75t_L"}]
            set name clkbuf_touchup_$count
        } else {
            set master BUFx6f_ASAP7_75t_L
            set name slew_touchup_$count
        }
        set load_pins [lmap entry $group {get_pins [lindex $entry 0]}]
        insert_buffer -buffer_cell $master -load_pins $load_pins -location [list $x $y] -buffer_name $name \
            -net_name ${name}_net
        set worst [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]]
        set line [format "%s %s: %d %s pins of %s up to %.1f ps, at (%.1f, %.1f) um" $name $master [llength $group] \
            $kind $driver_name $worst $x $y]
        puts "touchup: $line"
        lappend inserted $line
        incr count
    }
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {1000 300}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
progress "$count buffers inserted and legalized"

# Destroy the changed nets' wires. Every other net's wire is detached meanwhile, since the incremental global
# route would destroy it too.
set instances_after [instance_records]
set changed [dict create]
dict for {name pins} [net_pins] {
    set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        set inst [lindex $pin 0]
        if {$moved || $inst eq ""} continue
        if {![dict exists $instances_before $inst]
            || [dict get $instances_before $inst] ne [dict get $instances_after $inst]} {
            set moved 1
        }
    }
    if {$moved} {
        dict set changed $name 1
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "touchup: [dict size $changed] nets with added, removed or moved pins: [dict keys $changed]"
set held_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $changed [$net getName]]} {
        $wire detach
        lappend held_wires $net $wire
    }
}
global_route -end_incremental -verbose
foreach {net wire} $held_wires {
    if {[$net getWire] ne "NULL"} {
        error "touchup: the global route gave net [$net getName] a wire"
    }
    $wire attach $net
}
unset held_wires
progress "incremental global route"

# Wait for memory, since the router takes about 27 GB here however few nets change
proc available_gb {} {
    set channel [open /proc/meminfo]
    set text [read $channel]
    close $channel
    regexp -line {^MemAvailable:\s+([0-9]+) kB} $text -> kilobytes
    return [expr {$kilobytes / 1048576.0}]
}
while {[available_gb] < $min_free_gb} {
    puts [format "touchup: %.1f GB available, waiting for %s GB" [available_gb] $min_free_gb]
    after 60000
}

# Route the nets without wires. A kept net whose pin has no access point (DRT-1231) is routed again.
progress "detailed route started"
set drc_report $stage_report_dir/touchup_drc.rpt
set access_nets {}
for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    if {![catch {tee -variable ::route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]} \
            message options]} {
        break
    }
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::route_log]
    if {$attempt == 3 || ![llength $found]} {
        error $message [dict get $options -errorinfo]
    }
    foreach {match pin} $found {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "touchup: DRT-1231 names pin $pin, which has no net"
        }
        set net [$iterm getNet]
        puts "touchup: pin $pin has no access point, net [$net getName] is routed again"
        lappend access_nets [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
progress "detailed route done"
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && ![$net isConnectedByAbutment] && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}

# Write the database and the record
write_db $output_db
write_sdc [file rootname $output_db].sdc
set channel [open $stage_report_dir/touchup.txt w]
puts $channel "# $::env(INPUT_DB) to $output_db, with $::env(INPUT_SPEF); clock pins over $clock_slew_ps ps at $clock_corners"
foreach line $inserted {
    puts $channel "inserted $line"
}
foreach line [list "nets routed again [dict size $changed]" "nets routed again for DRT-1231 [llength $access_nets]" \
    "routing violations $violations" "open nets [llength $open_nets]"] {
    puts $channel $line
    puts "touchup: $line"
}
close $channel
# Fail on router violations and open nets
if {$violations || [llength $open_nets]} {
    error "touchup: $violations routing violations and [llength $open_nets] open nets after detailed routing"
}
progress "written"
