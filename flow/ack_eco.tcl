# pdcch functional ECO edit

source flow/views.tcl
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
foreach name {INPUT_DB OUTPUT_DB CONES DONT_USE REPORT_DIR} {
    if {[setting $name ""] eq ""} {
        error "ack_eco: $name is not set"
    }
}
foreach name {INPUT_DB CONES DONT_USE} {
    if {![file isfile $::env($name)]} {
        error "ack_eco: $name file $::env($name) not found"
    }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $::env(OUTPUT_DB)]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
puts "ack_eco: $::env(INPUT_DB) to $::env(OUTPUT_DB), cones $::env(CONES)"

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

# Record each net's pins, to find the nets that the edit changes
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

# Take out fill, so that the new cells have room; the final stage fills again
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
    }
}
remove_fillers
puts "ack_eco: $fill_count fill cells removed"
set pins_before [net_pins]
global_route -start_incremental

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

proc function_of {master} {
    return [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master ""]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Cells that serve only a register's input: the fixed point of the cells in its input cone whose every load is
# that input or such a cell
proc exclusive_cells {d_iterm} {
    set cone [dict create]
    set nets [list [$d_iterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]] || [dict exists $cone $inst]} continue
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    set exclusive [dict create]
    set grown 1
    while {$grown} {
        set grown 0
        dict for {inst -} $cone {
            if {[dict exists $exclusive $inst]} continue
            set only 1
            set output [output_iterm $inst]
            foreach load [load_iterms [$output getNet]] {
                if {$load ne $d_iterm && ![dict exists $exclusive [$load getInst]]} {
                    set only 0
                }
            }
            if {$only && [llength [[$output getNet] getBTerms]] == 0} {
                dict set exclusive $inst 1
                set grown 1
            }
        }
    }
    return $exclusive
}

# The database net of a cone's leaf. An input port's net is followed through its buffers, and the new gate takes
# the last net whose loads serve only the register's present input, so that it sees the input after the same port
# and hold buffers as the gate that it replaces. Without such a net it takes the first net with a load other than
# one buffer.
proc leaf_net {source} {
    set block [ord::get_db_block]
    switch [lindex $source 0] {
        register {
            lassign $source - name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ack_eco: register $name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ack_eco: register $name has no net on $pin"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm [lindex $source 1]]
            if {$bterm eq "NULL"} {
                error "ack_eco: port [lindex $source 1] is not in the database"
            }
            set tree [list [$bterm getNet]]
            for {set index 0} {$index < [llength $tree]} {incr index} {
                foreach load [load_iterms [lindex $tree $index]] {
                    if {[is_buffer [$load getInst]]} {
                        lappend tree [[output_iterm [$load getInst]] getNet]
                    }
                }
            }
            set chosen ""
            foreach net $tree {
                set loads [load_iterms $net]
                if {![llength $loads]} continue
                set only 1
                foreach load $loads {
                    if {![dict exists $::exclusive [$load getInst]]} {
                        set only 0
                    }
                }
                if {$only} {
                    set chosen $net
                }
            }
            if {$chosen ne ""} {
                return $chosen
            }
            foreach net $tree {
                set loads [load_iterms $net]
                if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
                    return $net
                }
            }
            error "ack_eco: port [lindex $source 1] reaches no logic"
        }
        cell {
            return $::cell_net([lindex $source 1])
        }
    }
    error "ack_eco: unknown source $source"
}

# A placed cell of the same function whose inputs are on the same nets, which the patched cone can reuse
proc matching_cell {master pin_nets} {
    set function [function_of $master]
    lassign [lindex $pin_nets 0] first_pin first_net
    foreach iterm [$first_net getITerms] {
        set inst [$iterm getInst]
        if {[function_of [[$inst getMaster] getName]] ne $function} continue
        if {[[$iterm getMTerm] getName] ne $first_pin} continue
        set same 1
        foreach pair $pin_nets {
            lassign $pair pin net
            set other [$inst findITerm $pin]
            if {$other eq "NULL" || [$other getNet] ne $net} {
                set same 0
            }
        }
        if {$same} {
            return $inst
        }
    }
    return ""
}

# Each new cell goes to the middle of the pins that it connects to
proc place_beside {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "ack_eco: [$inst getName] connects to no placed cell"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set ack_cones [dict create]
source $::env(CONES)
set added {}
set reused {}
set removed {}
set net_index 0
dict for {register cone} $ack_cones {
    set flop [$block findInst $register]
    if {$flop eq "NULL"} {
        error "ack_eco: register $register is not in the database"
    }
    set ::exclusive [exclusive_cells [$flop findITerm D]]
    puts "ack_eco: cone of $register, [llength [dict get $cone cells]] cells;\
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
            puts "ack_eco:   $name ($master) is [$inst getName] ([[$inst getMaster] getName])"
            continue
        }
        if {[dict exists $banned $master]} {
            error "ack_eco: $name is a $master, which the updated kit bans"
        }
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "ack_eco: master $master of $name is not in the database's libraries"
        }
        set inst [odb::dbInst_create $block $db_master ack_eco$name]
        foreach pair $pin_nets {
            lassign $pair pin net
            [$inst findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block ack_eco_net_$net_index]
        incr net_index
        [$inst findITerm $out_pin] connect $net
        set ::cell_net($name) $net
        lappend added $inst
        puts "ack_eco:   $name ($master) added as [$inst getName], output net [$net getName]"
    }

    # Move the register's input to the patched cone
    lassign [dict get $cone root] - root_name root_pin
    set d_iterm [$flop findITerm D]
    set old_net [$d_iterm getNet]
    $d_iterm disconnect
    $d_iterm connect $::cell_net($root_name)
    puts "ack_eco:   $register/D from [$old_net getName] to [$::cell_net($root_name) getName]"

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
                error "ack_eco: net [$net getName] is left without load on [$inst getName]"
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
            lappend removed "[$inst getName] [$master getName]"
            puts "ack_eco:   [$inst getName] ([$master getName]) drives nothing and is removed"
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Placement and global route of the edit
# ---------------------------------------------------------------------------

# Place the new cells beside their fanin and fanout, and legalize them with every other cell locked
foreach inst $added {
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
    puts [format "ack_eco: %s %s at (%.3f, %.3f) um %s" [$inst getName] [[$inst getMaster] getName] \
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
global_route -end_incremental -verbose -congestion_report_file $report_dir/ack_eco_congestion.rpt
foreach {net wire} $held_wires {
    if {[$net getWire] ne "NULL"} {
        error "ack_eco: the global route gave net [$net getName] a wire"
    }
    $wire attach $net
}
foreach name $changed_nets {
    if {![llength [[$block findNet $name] getGuides]]} {
        error "ack_eco: changed net $name has no guides"
    }
}

write_db $::env(OUTPUT_DB)

# Report the edit by name
set channel [open $report_dir/ack_eco_changes.txt w]
puts $channel "# $::env(INPUT_DB) to $::env(OUTPUT_DB), cones $::env(CONES)"
foreach inst $added {
    lassign [$inst getLocation] x y
    set line [format "added %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    puts $channel $line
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
puts "ack_eco: [llength $added] cells added, [llength $removed] removed, [llength $reused] reused"
puts "ack_eco: [llength $changed_nets] nets changed, [llength $removed_nets] removed: [lsort $changed_nets]"
