# Floorplan and scan target check

# Read the placed database
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Print a check's verdict with its first problems
set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $name"
        foreach problem [lrange $problems 0 19] {
            puts "  $problem"
        }
    } else {
        puts "pass $name"
    }
}

# Convert database units to microns
proc microns {value} {
    expr {double($value) / $::dbu}
}

puts "check_floorplan: $database"

# Check the outline and the starting utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect - $die_aspect) > 0.005} {
    lappend problems [format "die is %.4f times as wide as high, not %.2f" $aspect $die_aspect]
}
set floorplan_report [expr {[info exists ::env(FLOORPLAN_REPORT)] ? $::env(FLOORPLAN_REPORT) : "$report_dir/floorplan.txt"}]
set channel [open $floorplan_report]
set figures [dict create {*}[string map {\n " "} [read $channel]]]
close $channel
set start [dict get $figures start_utilization]
# A netlist on an outline that an earlier release fixed (FIXED_OUTLINE=1) does not size its floorplan, so there only
# a start above the band is a fault
set fixed_outline [expr {[info exists ::env(FIXED_OUTLINE)] && $::env(FIXED_OUTLINE)}]
if {$fixed_outline && $start - $utilization > 0.015} {
    lappend problems [format "starting utilization %.1f%%, over %.0f%% by more than 1.5 points on a fixed outline" \
        [expr {100 * $start}] [expr {100 * $utilization}]]
} elseif {!$fixed_outline && abs($start - $utilization) > 0.015} {
    lappend problems [format "starting utilization %.1f%%, not %.0f%% within 1.5 points" [expr {100 * $start}] [expr {100 * $utilization}]]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {$used / $core_area}]
if {$placed < $start || $placed > $max_placed_utilization} {
    lappend problems [format "placed utilization %.1f%% outside %.1f%% to %.0f%%" \
        [expr {100 * $placed}] [expr {100 * $start}] [expr {100 * $max_placed_utilization}]]
}
puts [format "  die %.3f x %.3f um, start %.1f%%, placed %.1f%%" [microns [$die dx]] [microns [$die dy]] \
    [expr {100 * $start}] [expr {100 * $placed}]]
verdict "outline and utilization" $problems

# Find the macros by wrapper name
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_(grid|est|llr)\[([0-9]+)\]\.u_[a-z]+_ram\.u_macro$} $name -> set index]} {
        dict set macros "$set $index" $inst
    }
}

set m4_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]

# Check facing pairs: pins on the channel side, clock pins towards the core's centre, one channel apart
set south_y [$core yMin]
set north_y [$core yMax]
set problems {}
set north_west_x [$core xMax]
foreach {west east row} {
    {grid 0} {grid 4} south {grid 1} {grid 5} south {grid 2} {grid 6} south {grid 3} {grid 7} south
    {est 0} {est 1} north {est 2} {est 3} north {llr 0} {llr 1} north {llr 2} {llr 3} north
} {
    if {![dict exists $macros $west] || ![dict exists $macros $east]} {
        lappend problems "pair $west, $east is missing"
        continue
    }
    set west_inst [dict get $macros $west]
    set east_inst [dict get $macros $east]
    set west_box [$west_inst getBBox]
    set east_box [$east_inst getBBox]
    set orients [expr {$row eq "south" ? {MY R0} : {R180 MX}}]
    if {[list [$west_inst getOrient] [$east_inst getOrient]] ne $orients} {
        lappend problems "pair $west, $east is [$west_inst getOrient], [$east_inst getOrient], not [join $orients {, }]"
    }
    set clock_x {}
    foreach inst [list $west_inst $east_inst] {
        set pin_box [[$inst findITerm clk] getBBox]
        lappend clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {abs([lindex $clock_x 0] - [$west_box xMax]) > $dbu || abs([lindex $clock_x 1] - [$east_box xMin]) > $dbu} {
        lappend problems "pair $west, $east does not face its channel"
    }
    # Clock pins face the core's centre: the top edge in the south row, the bottom edge in the north row
    foreach inst [list $west_inst $east_inst] {
        set pin_box [[$inst findITerm clk] getBBox]
        set inst_box [$inst getBBox]
        set to_centre [expr {$row eq "south" ? [$inst_box yMax] - [$pin_box yMax] : [$pin_box yMin] - [$inst_box yMin]}]
        if {$to_centre > $dbu} {
            lappend problems "[$inst getName] has its clock pin [microns $to_centre] um from the edge facing the centre"
        }
    }
    set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {abs($gap - $channel_width) > 0.01} {
        lappend problems [format "pair %s, %s is %.3f um apart, not %.1f" $west $east $gap $channel_width]
    }
    # The mirrored north row stands lower by less than an M4 track pitch, to put its pins on the tracks
    set edge [expr {$row eq "south" ? [$west_box yMin] - $south_y : $north_y - [$west_box yMax]}]
    if {$edge < 0 || $edge >= $m4_step || [$west_box yMin] != [$east_box yMin]} {
        lappend problems "pair $west, $east is not flush with the $row core edge"
    }
    if {$row eq "north"} {
        set north_west_x [expr {min($north_west_x, [$west_box xMin])}]
    }
}
set free [microns [expr {$north_west_x - [$core xMin]}]]
if {$free < $north_free_min} {
    lappend problems [format "north row leaves %.1f um at its west end, less than %.0f" $free $north_free_min]
}
verdict "macro pairs" $problems

# Check the channel keep-outs: a blockage over each channel and no cell inside it
set problems {}
set channels {}
foreach {west east} {{grid 0} {grid 4} {grid 1} {grid 5} {grid 2} {grid 6} {grid 3} {grid 7}
                     {est 0} {est 1} {est 2} {est 3} {llr 0} {llr 1} {llr 2} {llr 3}} {
    if {![dict exists $macros $west] || ![dict exists $macros $east]} continue
    set west_box [[dict get $macros $west] getBBox]
    set east_box [[dict get $macros $east] getBBox]
    set box [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    lappend channels $box
    set covered 0
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {[$blocked xMin] <= [lindex $box 0] && [$blocked yMin] <= [lindex $box 1] &&
            [$blocked xMax] >= [lindex $box 2] && [$blocked yMax] >= [lindex $box 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "channel between $west and $east has no placement blockage"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach channel_box $channels {
        lassign $channel_box x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend problems "[$inst getName] lies in a channel"
        }
    }
}
verdict "channel keep-outs" $problems

# Check pin sides, layers and spans
set macro_height [[[lindex [dict values $macros] 0] getMaster] getHeight]
set band_low [expr {$south_y + $macro_height + round($macro_halo * $dbu)}]
set band_high [expr {$north_y - $macro_height - round($macro_halo * $dbu)}]
set problems {}
set west_order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend problems "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -glob -- $name {
        core_clk - core_rst_n - fft_* {
            set edge west
            set layers $west_layers
            set inside [expr {[$box xMin] == [$die xMin] && $y >= $band_low && $y <= $band_high}]
            lappend west_order [list $y $name]
        }
        dec_* {
            set edge east
            set layers $east_layers
            set inside [expr {[$box xMax] == [$die xMax] && $y >= $band_low && $y <= $band_high}]
        }
        reg_* - scan_* {
            set edge north
            set layers $north_layers
            set inside [expr {[$box yMax] == [$die yMax] && $x >= [$core xMin] && $x <= $north_west_x}]
        }
        default {
            lappend problems "$name belongs to no edge"
            continue
        }
    }
    if {!$inside} {
        lappend problems [format "%s at (%.3f, %.3f) is not on its %s span" $name [microns $x] [microns $y] $edge]
    }
    if {$layer ni $layers} {
        lappend problems "$name is on $layer, not on $layers"
    }
}
set west_order [lsort -integer -index 0 $west_order]
set middle [expr {[llength $west_order] / 2}]
foreach name {core_clk core_rst_n} {
    set rank [lsearch -index 1 $west_order $name]
    if {abs($rank - $middle) > 2} {
        lappend problems "$name is pin $rank of [llength $west_order] on the west edge, not at the middle"
    }
}
verdict "pin sides" $problems

# Check that every flop outside the synchronizers has a scan twin
set problems {}
set scan_flops 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        set enable [$inst findITerm SE]
        if {[$enable getNet] eq "NULL"} {
            lappend problems "[$inst getName] has no scan enable"
        }
    } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
        continue
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        set property [odb::dbBoolProperty_find $inst synchronizer]
        if {$property ne "NULL" && [$property getValue]} {
            incr kept
        } else {
            lappend problems "[$inst getName] is a $master"
        }
    }
}
puts "  $scan_flops scan flops, $kept synchronizer flops without scan"
verdict "scan flops" $problems

# Check the chains against their table: eight balanced chains that hold every scan flop once, each stage's SI
# driven from the previous stage's output through buffers alone, the ends on their scan ports through buffers,
# the reg_clk flops behind one lockup latch on core_clk, and no chain ending on a synchronizer
set problems {}
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$build_dir/scan/chains.txt"}]
set chains {}
if {[catch {open $chain_file} channel]} {
    lappend problems "no chain table at $chain_file"
} else {
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain ([0-9]+) in (\S+) out (\S+) length ([0-9]+) inversions ([0-9]+) lockup ([0-9]+)$} $line \
                -> chain in out length inversions lockups]} {
            dict set chains $chain [dict create in $in out $out length $length inversions $inversions \
                lockups $lockups stages {}]
        } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists chain]} {
            dict with chains $chain {lappend stages $name}
        }
    }
    close $channel
}

# The net that drives an input pin, followed back through buffers
proc source_net {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Whether a net reaches a port through buffers alone
proc reaches_port {net port} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

set synchronizers {}
set channel [open $synth_dir/synchronizers.txt]
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
        dict set synchronizers $line 1
    }
}
close $channel
set core_clock_net [[$block findBTerm core_clk] getNet]
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set listed {}
set lengths {}
if {[dict size $chains] != 8} {
    lappend problems "[dict size $chains] chains listed, not 8"
}
dict for {chain fields} $chains {
    dict with fields {}
    if {$in ne "scan_in\[$chain\]" || $out ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain runs from $in to $out"
    }
    set flops 0
    set latches 0
    set previous ""
    foreach name $stages {
        if {![dict exists $instances $name]} {
            lappend problems "chain $chain: $name is not in the database"
            break
        }
        set inst [dict get $instances $name]
        if {[dict exists $listed $name]} {
            lappend problems "chain $chain: $name is also on chain [dict get $listed $name]"
        }
        dict set listed $name $chain
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
            set input [$inst findITerm SI]
            set output QN
        } elseif {[string match DLL* $master]} {
            incr latches
            set input [$inst findITerm D]
            set output Q
            if {[source_net [$inst findITerm CLK]] ne $core_clock_net} {
                lappend problems "chain $chain: lockup latch $name is not clocked by core_clk"
            }
        } else {
            lappend problems "chain $chain: $name is a $master"
            break
        }
        set driver_net [source_net $input]
        if {$previous eq ""} {
            if {$driver_net eq "NULL" || [lsearch -exact [lmap bterm [$driver_net getBTerms] {$bterm getName}] $in] < 0} {
                lappend problems "chain $chain: $name is not fed from $in"
            }
        } elseif {$driver_net ne [[$previous findITerm $previous_output] getNet]} {
            lappend problems "chain $chain: $name is not fed from [string map {\\ {}} [$previous getName]]"
        }
        set previous $inst
        set previous_output $output
    }
    if {$previous ne ""} {
        if {![reaches_port [[$previous findITerm $previous_output] getNet] $out]} {
            lappend problems "chain $chain: its last stage does not reach $out"
        }
        if {[dict exists $synchronizers [lindex $stages end]]} {
            lappend problems "chain $chain ends on synchronizer flop [lindex $stages end]"
        }
    }
    if {$flops != $length || $latches != $lockups || $inversions != $flops} {
        lappend problems "chain $chain: table says $length flops, $lockups latches and $inversions inversions, found $flops flops and $latches latches"
    }
    lappend lengths $flops
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chain lengths $lengths are not balanced"
}
if {[tcl::mathop::+ 0 {*}$lengths] != $scan_flops} {
    lappend problems "the chains hold [tcl::mathop::+ 0 {*}$lengths] of $scan_flops scan flops"
}
puts "  [dict size $chains] chains of [join $lengths {, }] flops in $chain_file"
verdict "scan chains" $problems

# Check routing layers: signals up to M7, supply straps up to M9
set problems {}
if {$max_signal_layer ne "M7" || $min_signal_layer ne "M2"} {
    lappend problems "signal layers are $min_signal_layer to $max_signal_layer, not M2 to M7"
}
set top_signal [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend problems "[$bterm getName] is above $max_signal_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        lappend problems "[$net getName] is routed before routing"
    }
}
set supply_top {}
foreach name {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            # Via stacks leave landing pads on the layers between, no longer than the straps are wide
            if {[$box isVia] || max([$box getDX], [$box getDY]) <= 2 * $m9_width * $dbu} continue
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni $supply_layers} {
            lappend problems "$name has straps on $layer"
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} {
            lappend problems "$name has no straps on $layer"
        }
    }
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                lappend problems "$name has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict "routing layers" $problems

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
