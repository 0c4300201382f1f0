# pdcch STATUS mend edit

source flow/views.tcl

# Define the procs of release 1.1's edit, which rebuild a cone from its leaves. That script runs its own edit when
# sourced, so only its proc commands are evaluated here.
set channel [open flow/ack_eco.tcl]
set command ""
foreach line [split [read $channel] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^proc\s} $command]} {
            eval $command
        }
        set command ""
    }
}
close $channel

# Check the inputs
foreach name {INPUT_DB OUTPUT_DB CONES DONT_USE REPORT_DIR SCAN_CHAINS CHAINS_OUT} {
    if {[setting $name ""] eq ""} {
        error "status_eco: $name is not set"
    }
}
foreach name {INPUT_DB CONES DONT_USE SCAN_CHAINS} {
    if {![file isfile $::env($name)]} {
        error "status_eco: $name file $::env($name) not found"
    }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $::env(OUTPUT_DB)] [file dirname $::env(CHAINS_OUT)]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
puts "status_eco: $::env(INPUT_DB) to $::env(OUTPUT_DB), cones $::env(CONES), chains $::env(SCAN_CHAINS)"

# Read the banned masters of the updated kit
set banned [dict create]
set channel [open $::env(DONT_USE)]
foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
        dict set banned $line 1
    }
}
close $channel

# Read the scan chain table
set channel [open $::env(SCAN_CHAINS)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel

# Take out fill, so that the new cells have room; the final stage fills again
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
    }
}
remove_fillers
puts "status_eco: $fill_count fill cells removed"
set pins_before [net_pins]
global_route -start_incremental

set status_registers [dict create]
set ack_cones [dict create]
source $::env(CONES)

# ---------------------------------------------------------------------------
# New registers
# ---------------------------------------------------------------------------

# Find the centre of the registers that the new ones read and feed
set xs {}
set ys {}
dict for {register cone} $ack_cones {
    set names {}
    if {![dict exists $status_registers $register]} {
        lappend names $register
    }
    foreach cell [dict get $cone cells] {
        foreach {pin source} [lindex $cell 3] {
            if {[lindex $source 0] eq "register" && ![dict exists $status_registers [lindex $source 1]]} {
                lappend names [lindex $source 1]
            }
        }
    }
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "status_eco: register $name is not in the database"
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
puts [format "status_eco: the new registers' logic is centred at (%.3f, %.3f) um, %d register pins" \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [llength $xs]]

# Take the nearest core_clk scan flop of u_seq on a chain as the neighbour, ahead of the chain's lockup latch
set chained [dict create]
foreach line $chain_lines {
    if {[regexp {^chain } $line]} {
        set after_lockup 0
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {[string match scan_lockup* $name]} {
            set after_lockup 1
        } elseif {!$after_lockup} {
            dict set chained $name 1
        }
    }
}
set neighbour ""
set best Inf
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_seq.* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $chained $name]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best} {
        set best $distance
        set neighbour $inst
    }
}
if {$neighbour eq ""} {
    error "status_eco: no scan flop of u_seq on a core_clk chain"
}
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]
set scan_net [[$neighbour findITerm SI] getNet]
puts [format "status_eco: neighbour %s at %.1f um from the centre, clock %s, scan enable %s" \
    [$neighbour getName] [expr {$best / $dbu}] [$clock_net getName] [$enable_net getName]]

# Add each register as its scan twin on the neighbour's clock and scan enable, at the neighbour's place
set added {}
set new_flops {}
set net_index 0
dict for {name synth_master} $status_registers {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $synth_master -> drive flavour]} {
        error "status_eco: register $name is a $synth_master, which has no scan twin"
    }
    set master SDFHx${drive}_ASAP7_75t_$flavour
    if {[dict exists $banned $master]} {
        error "status_eco: $name would be a $master, which the updated kit bans"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "status_eco: register $name could not be added"
    }
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm QN] connect [odb::dbNet_create $block status_eco_net_$net_index]
    incr net_index
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
    lappend added $inst
    lappend new_flops $inst
    puts "status_eco: register $name added as $master"
}

# Stitch the new registers into the neighbour's chain just ahead of it. Two inversions keep the chain's parity.
[$neighbour findITerm SI] disconnect
set previous $scan_net
foreach inst $new_flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
[$neighbour findITerm SI] connect $previous
set neighbour_name [string map {\\ {}} [$neighbour getName]]
set new_names [lmap inst $new_flops {string map {\\ {}} [$inst getName]}]
set chain_header ""
set inserted 0
set new_table {}
foreach line $chain_lines {
    if {[regexp {^chain } $line]} {
        set chain_header [llength $new_table]
    }
    if {$line eq "  $neighbour_name"} {
        foreach name $new_names {
            lappend new_table "  $name"
        }
        if {![regexp {^(chain \S+ in \S+ out \S+ length )(\d+)( inversions )(\d+)( lockup \d+)$} \
            [lindex $new_table $chain_header] -> head length middle inversions tail]} {
            error "status_eco: unreadable chain line [lindex $new_table $chain_header]"
        }
        set count [llength $new_names]
        set chain_line "$head[expr {$length + $count}]$middle[expr {$inversions + $count}]$tail"
        lset new_table $chain_header $chain_line
        incr inserted
    }
    lappend new_table $line
}
if {$inserted != 1} {
    error "status_eco: neighbour $neighbour_name is listed $inserted times in $::env(SCAN_CHAINS)"
}
puts "status_eco: $chain_line after SI net [$scan_net getName]"

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

set reused {}
set removed {}
dict for {register cone} $ack_cones {
    set flop [$block findInst $register]
    if {$flop eq "NULL"} {
        error "status_eco: register $register is not in the database"
    }
    set ::exclusive [dict create]
    if {![dict exists $status_registers $register]} {
        set ::exclusive [exclusive_cells [$flop findITerm D]]
    }
    puts "status_eco: cone of $register, [llength [dict get $cone cells]] cells;\
        [dict size $::exclusive] cells serve only its present input"

    # Build the patched cone from its leaves, reusing cells that the database already holds
    foreach cell [dict get $cone cells] {
        lassign $cell name master out_pin inputs
        set pin_nets {}
        foreach {pin source} $inputs {
            lappend pin_nets [list $pin [leaf_net $source]]
        }
        set inst [matching_cell $master $pin_nets]
        if {$inst ne ""} {
            set ::cell_net($name) [[$inst findITerm $out_pin] getNet]
            lappend reused "$name [$inst getName] [[$inst getMaster] getName]"
            puts "status_eco:   $name ($master) is [$inst getName] ([[$inst getMaster] getName])"
            continue
        }
        if {[dict exists $banned $master]} {
            error "status_eco: $name is a $master, which the updated kit bans"
        }
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "status_eco: master $master of $name is not in the database's libraries"
        }
        set inst [odb::dbInst_create $block $db_master status_eco$name]
        if {$inst eq "NULL"} {
            error "status_eco: instance status_eco$name could not be added"
        }
        foreach pair $pin_nets {
            lassign $pair pin net
            [$inst findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block status_eco_net_$net_index]
        incr net_index
        [$inst findITerm $out_pin] connect $net
        set ::cell_net($name) $net
        lappend added $inst
        puts "status_eco:   $name ($master) added as [$inst getName], output net [$net getName]"
    }

    # Connect the register's input to the patched cone
    lassign [dict get $cone root] - root_name root_pin
    set d_iterm [$flop findITerm D]
    set old_net [$d_iterm getNet]
    if {$old_net ne "NULL"} {
        $d_iterm disconnect
    }
    $d_iterm connect $::cell_net($root_name)
    puts "status_eco:   $register/D to [$::cell_net($root_name) getName]"
    if {$old_net eq "NULL"} continue

    # Remove the cells that now drive nothing, back from the old input net
    set nets [list $old_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [load_iterms $net]] || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match SDF* [$master getName]]} {
                error "status_eco: net [$net getName] is left without load on [$inst getName]"
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
            lappend removed "[$inst getName] [$master getName]"
            puts "status_eco:   [$inst getName] ([$master getName]) drives nothing and is removed"
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Placement and global route of the edit
# ---------------------------------------------------------------------------

# Place the new gates beside their fanin and fanout, and legalize every added cell with the others locked
foreach inst [lrange $added [llength $new_flops] end] {
    place_beside $inst
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {100 30}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "status_eco: %s %s at (%.3f, %.3f) um %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# Destroy the wires of the nets whose pins changed
set pins_after [net_pins]
set changed_nets {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed_nets $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set removed_nets {}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} {
        lappend removed_nets $name
    }
}

# Route the changed nets globally, with every other net's wire detached meanwhile, as the repair stage does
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
global_route -end_incremental -verbose -congestion_report_file $report_dir/status_eco_congestion.rpt
foreach {net wire} $held_wires {
    if {[$net getWire] ne "NULL"} {
        error "status_eco: the global route gave net [$net getName] a wire"
    }
    $wire attach $net
}
foreach name $changed_nets {
    if {![llength [[$block findNet $name] getGuides]]} {
        error "status_eco: changed net $name has no guides"
    }
}

write_db $::env(OUTPUT_DB)

# Write the chain table with the new registers
set channel [open $::env(CHAINS_OUT) w]
puts $channel [join $new_table \n]
close $channel

# Report the edit by name
set channel [open $report_dir/status_eco_changes.txt w]
puts $channel "# $::env(INPUT_DB) to $::env(OUTPUT_DB), cones $::env(CONES)"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $channel [format "added %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
foreach line $removed {
    puts $channel "removed $line"
}
foreach line $reused {
    puts $channel "reused $line"
}
foreach name [lsort $changed_nets] {
    puts $channel "net changed $name"
}
foreach name [lsort $removed_nets] {
    puts $channel "net removed $name"
}
close $channel
puts "status_eco: [llength $added] cells added ([llength $new_flops] registers), [llength $removed] removed,\
    [llength $reused] reused"
puts "status_eco: [llength $changed_nets] nets changed, [llength $removed_nets] removed: [lsort $changed_nets]"
