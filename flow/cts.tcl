# pdcch clock tree and timing repair

source flow/views.tcl
source flow/port_references.tcl
read_views {SS FF}
read_db $build_dir/placed.odb
set_dont_use $dont_use
read_constraints constraints/pdcch_func.sdc
source $rc_tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_seconds [clock seconds]
proc progress {step} {
    puts [format "cts: %s after %d s" $step [expr {[clock seconds] - $::start_seconds}]]
}

# Driver of a net, or none
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Estimate clock wires as M5, where the tree is routed, instead of the platform's thin-layer average
set_wire_rc -clock -layer $clock_wire_layer

# Hold clock slews below the sign-off limit of 60 ps at TT with room for the slow corner
set clock_slew_target_ps 45
set_max_transition -clock_path $clock_slew_target_ps [all_clocks]

# Sort the registers by the clock net that reaches them before the tree: core_clk alone may clock an SRAM. With
# SRAM clock gates, the SRAMs hang on the idle gate's net, and its registers and gates take core_clk's place.
set macro_clock_pin clk
set macro_gates {}
if {[info exists macro_clock_gates] && $macro_clock_gates} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set gate [driver_inst [[$inst findITerm $macro_clock_pin] getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName] has no clock gate of its own on its clock pin"
        }
        dict set macro_gates [$inst getName] $gate
    }
    set core_root [[[lindex [dict values $macro_gates] 0] findITerm CLK] getNet]
} else {
    set core_root [[$block findBTerm core_clk] getNet]
}
set core_registers {}
foreach iterm [$core_root getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master_name] || ([dict size $macro_gates] && [string match ICG* $master_name])} {
        dict set core_registers [[$iterm getInst] getName] 1
    }
}

# Take the SRAM clock pins off the tree. The tree builder gives macros a tree of their own, which clocked them far
# ahead of the registers, so they join the register tree's leaves once it is built. SRAM clock gates leave the
# tree with them.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getName]
    if {[dict exists $macro_gates [$inst getName]]} {
        set gate [dict get $macro_gates [$inst getName]]
        dict set macro_gate_nets [$inst getName] [[$gate findITerm GCLK] getNet]
        [$gate findITerm CLK] disconnect
        dict unset core_registers [$gate getName]
    }
    [$inst findITerm $macro_clock_pin] disconnect
}

# Move the idle gate to the centre of the sinks behind it, where its tree's root will stand. Placement put it
# beside the enable's logic, at the core's north-west corner.
if {[dict size $macro_gates]} {
    set idle_gate [driver_inst $core_root]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$core_root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    # Drive each gated tree's root wire from a gate of four times the wrapper's drive
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
        }
    }
    $idle_gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $idle_gate setPlacementStatus PLACED
    puts [format "cts: %s moved to (%.1f, %.1f), the centre of its %d sinks" [$idle_gate getName] \
        [expr {$sum_x / $sinks / double($dbu)}] [expr {$sum_y / $sinks / double($dbu)}] $sinks]
}

# Build one tree for each clock from integer-drive LVT buffers; the lane clock gates are sinks of the core_clk
# tree and are balanced with it
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
progress "clock tree"

# Find the leaf buffers of the ungated core_clk tree: those that drive only registers that core_clk reached directly
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    set foreign 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_name [[$iterm getInst] getName]
        if {[dict exists $core_registers $load_name]} {
            incr registers
        } elseif {!([dict size $macro_gates] && [string match clkload* $load_name])} {
            incr foreign
        }
    }
    if {$registers && !$foreign} {
        lappend leaf_buffers [list $inst {*}[$inst getLocation]]
    }
}

if {[llength $leaf_buffers] == 0} {
    error "cts: no leaf buffer drives only the registers of [$core_root getName]"
}
puts "cts: [llength $leaf_buffers] leaf buffers drive only registers of [$core_root getName]"

# Give each SRAM a buffer of its own, driven from above the nearest leaf buffer, so that the SRAM is clocked near
# the registers' latency. A 25 fF clock pin hung on a leaf net instead slowed its registers' clock
# edges to 180 ps. The buffer stands at the end of the SRAM pair's channel that faces the core's centre.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach name $macros {
    set iterm [[$block findInst $name] findITerm $macro_clock_pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance Inf
    foreach leaf $leaf_buffers {
        lassign $leaf leaf_inst leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    # Take the net one level above the leaf's input, because the new buffer and the SRAM's longer wire add about
    # one level of delay, and a late SRAM clock costs its inputs' 50 ps hold
    set parent [[$best findITerm A] getNet]
    for {set level 0} {$level < $macro_clock_levels} {incr level} {
        foreach parent_pin [$parent getITerms] {
            set driver [$parent_pin getInst]
            if {[$parent_pin isOutputSignal] && [string match clkbuf* [$driver getName]]} {
                set parent [[$driver findITerm A] getNet]
            }
        }
    }
    if {[dict exists $macro_gates $name]} {
        # An SRAM's gate is fed from the net of its own read register's gate, so that the macro is clocked near
        # the latency of the registers that write and read it
        set buffer [dict get $macro_gates $name]
        set read_gate [$block findInst [string map {u_macro_gate u_read_gate} [$buffer getName]]]
        if {$read_gate eq "NULL"} {
            error "cts: [$buffer getName] has no read register gate beside it"
        }
        set parent [[$read_gate findITerm CLK] getNet]
        $buffer swapMaster [[ord::get_db] findMaster $macro_gate_master]
        set net [dict get $macro_gate_nets $name]
        [$buffer findITerm CLK] connect $parent
    } else {
        set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    set macro_box [[$iterm getInst] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$macro_box yMin] > $core_middle} {
        set buffer_y [expr {[$macro_box yMin] - $halo - $row_height}]
    } else {
        set buffer_y [expr {[$macro_box yMax] + $halo}]
    }
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s" [[$iterm getInst] getName] [$buffer getName] [$parent getName]]
    incr index
}
progress "macro clock pins"

# Drive the wire from the core_clk port to the tree's root in steps of at most 40 um. The port is on the west
# edge and the root buffers stand near the core's centre; the port's driver alone gave that 120 um wire 111 ps of
# slew at TT in run r04. Buffers are inserted from the root towards the port, each on the net that the port drives
# at that moment. insert_buffer keeps the net's name on the loads' side, so the net found before the first insertion
# is the roots' net afterwards: in runs r06 to r08 the chain was built backwards (the buffer meant for the root stood
# 91 um from the port at the port's end, 87.4 ps of slew at TT, and the one meant for the port drove the roots).
set port_segment_um 40.0
set port_buffer BUFx12f_ASAP7_75t_L
set core_port [$block findBTerm core_clk]
set port_net [$core_port getNet]
set port_box [[lindex [$core_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
# With the idle gate, the port drives the gate's tree near the centre and the register file's tree beside the
# port. The chain then runs to the farther root alone, and the nearer one is fed from the chain further below.
set port_taps {}
if {[dict size $macro_gates]} {
    set far_iterm ""
    set far_distance -1.0
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x / double($dbu) - $port_x) + abs($y / double($dbu) - $port_y)}]
        if {$distance > $far_distance} {
            set far_iterm $iterm
            set far_distance $distance
        }
    }
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $far_iterm} continue
        lappend port_taps $iterm
        $iterm disconnect
    }
}
set root_x 0.0
set root_y 0.0
set roots 0
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set root_x [expr {$root_x + $x / double($dbu)}]
    set root_y [expr {$root_y + $y / double($dbu)}]
    incr roots
}
set root_x [expr {$root_x / $roots}]
set root_y [expr {$root_y / $roots}]
set steps [expr {int(ceil((abs($root_x - $port_x) + abs($root_y - $port_y)) / $port_segment_um))}]
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set x [expr {$port_x + ($root_x - $port_x) * $step / $steps}]
    set y [expr {$port_y + ($root_y - $port_y) * $step / $steps}]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
    set port_net [$core_port getNet]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$port_net getName]] \
        -location [list $x $y] -buffer_name clkbuf_port_$step
}
# Check the chain's order: from the port, each buffer must stand nearer the roots than the one before
set previous_x $port_x
set net [$core_port getNet]
set port_chain {}
for {set step 0} {$step < $steps} {incr step} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        error "cts: core_clk port chain: net [$net getName] after step $step has [llength $loads] loads, not one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    lassign [$buffer getLocation] x y
    set x [expr {$x / double($dbu)}]
    if {abs($x - $root_x) > abs($previous_x - $root_x) + 1.0} {
        error "cts: core_clk port chain: [$buffer getName] at x $x um is farther from the roots than its driver"
    }
    set previous_x $x
    set net [[$buffer findITerm Y] getNet]
    lappend port_chain $buffer
}
puts [format "cts: %d buffers from the core_clk port at (%.1f, %.1f) to %d root buffers at (%.1f, %.1f)" \
    $steps $port_x $port_y $roots $root_x $root_y]

# Feed each nearer root from the chain buffer nearest to it, through as many buffers as the chain has after that
# one, so that both roots keep the tree builder's balance
set tap_index 0
foreach iterm $port_taps {
    lassign [[$iterm getInst] getLocation] x y
    set best 0
    set best_distance Inf
    for {set step 0} {$step < $steps} {incr step} {
        lassign [[lindex $port_chain $step] getLocation] chain_x chain_y
        set distance [expr {abs($chain_x - $x) + abs($chain_y - $y)}]
        if {$distance < $best_distance} {
            set best $step
            set best_distance $distance
        }
    }
    set net [[[lindex $port_chain $best] findITerm Y] getNet]
    for {set step [expr {$best + 1}]} {$step < $steps} {incr step} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] clkbuf_port_tap_${tap_index}_$step]
        set tap_net [odb::dbNet_create $block clknet_port_tap_${tap_index}_$step]
        $tap_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tap_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $tap_net
    }
    $iterm connect $net
    puts [format "cts: %s fed after chain buffer %d through %d more buffers" [[$iterm getInst] getName] $best \
        [expr {$steps - 1 - $best}]]
    incr tap_index
}

# Clock the west capture registers one tree level early. The FFT buffer's inputs arrive 65% into the cycle at
# the latest and at the registers' mean clock arrival at the earliest. Their capture registers stand at the west
# edge, at the end of the tree's longest branches: in run r05 their clock came 52 ps after the mean at FF, hold
# repair strung five to seven buffers onto each input for it, and those cost 200 ps at SS, leaving under 20 ps of
# setup slack on 30 of the inputs. A clock one level earlier needs fewer hold buffers than it costs setup.
# Release 2.1 leaves them in the tree: behind the idle and writer gates one level up clocked them about 100 ps
# ahead of the mean at SS, and the inputs failed setup by 30 ps after the tree (clock_west_early 0).
if {![info exists clock_west_early] || $clock_west_early} {
    set west_registers {}
    foreach port [$block getBTerms] {
        if {![string match fft_* [$port getName]] || [$port getIoType] ne "INPUT"} continue
        foreach iterm [[$port getNet] getITerms] {
            set inst [$iterm getInst]
            # The placement stage put a buffer behind each input port
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set load_inst [$load getInst]
                if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"
                    && [string match SDFH* [[$load_inst getMaster] getName]]} {
                    dict set west_registers [$load_inst getName] $load_inst
                }
            }
        }
    }
    set west_leaves {}
    dict for {name inst} $west_registers {
        set clock_iterm [$inst findITerm CLK]
        set leaf [driver_inst [$clock_iterm getNet]]
        if {$leaf eq "" || ![string match clkbuf* [$leaf getName]]} continue
        dict lappend west_leaves [$leaf getName] $clock_iterm
    }
    set west_index 0
    dict for {leaf_name clock_iterms} $west_leaves {
        set leaf [$block findInst $leaf_name]
        set parent [[$leaf findITerm A] getNet]
        set upper [driver_inst $parent]
        if {$upper ne "" && [string match clkbuf* [$upper getName]]} {
            set parent [[$upper findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_west_$west_index]
        set net [odb::dbNet_create $block clknet_west_$west_index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach clock_iterm $clock_iterms {
            $clock_iterm disconnect
            $clock_iterm connect $net
            lassign [[$clock_iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $clock_iterms]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        incr west_index
        # A leaf that clocked only west capture registers is left without loads: remove it
        set leaf_net [[$leaf findITerm Y] getNet]
        if {[llength [$leaf_net getITerms]] == 1} {
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $leaf_net
        }
    }
    puts [format "cts: %d west capture registers on %d buffers one level above their leaves" \
        [dict size $west_registers] $west_index]
}

# Time with the built tree: the SDC read again sets the port budgets against the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/pdcch_func.sdc
set_max_transition -clock_path $clock_slew_target_ps [all_clocks]
estimate_parasitics -placement
progress "constraints"

# Stop if any register or SRAM lost its clock while the tree was edited
set clocked 0
foreach clock {core_clk reg_clk} {
    incr clocked [llength [all_registers -clock $clock -clock_pins]]
}
set registers [llength [all_registers -clock_pins]]
if {$clocked != $registers} {
    error "[expr {$registers - $clocked}] of $registers register clock pins have no clock after the tree"
}

# Delay reg_clk to the core tree's mean insertion delay at SS. Both clocks shift in phase, and the crossing paths
# between them, which shift mode times as synchronous, would otherwise see the 340 ps between the trees as skew.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance_ps 10
set reg_root [[$block findBTerm reg_clk] getNet]
set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set delay_x [expr {[$port_box xMin] / double($dbu)}]
set delay_y [expr {[$port_box yMin] / double($dbu) - 3.0}]
set delay_buffers 0
set gap [expr {[mean_latency core_clk] - [mean_latency reg_clk]}]
while {$gap > $clock_balance_ps} {
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$reg_root getName]] \
        -location [list $delay_x $delay_y] -buffer_name clkbuf_reg_delay_$delay_buffers
    incr delay_buffers
    estimate_parasitics -placement
    set gap [expr {[mean_latency core_clk] - [mean_latency reg_clk]}]
    if {$delay_buffers > 60} {
        error "reg_clk still $gap ps ahead of core_clk after $delay_buffers buffers"
    }
}
puts [format "cts: reg_clk delayed by %d buffers, %.1f ps ahead of core_clk" $delay_buffers $gap]

# Balance each gate's registers with the mean: the tree builder left the writer's and the drain's registers, the
# west and east port registers among them, about 100 ps ahead of the mean at SS. A gate whose registers are early
# gets buffers in front of its clock pin, about 20 ps each, in up to four rounds.
proc gated_clock_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match BUF* $master_name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
                lappend pins [get_pins -quiet "[$inst getName]/CLK"]
            }
        }
    }
    return $pins
}
set gate_balance_ps 15.0
set gate_delay_buffers 0
if {[dict size $macro_gates]} {
    set balanced_gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {$inst in [dict values $macro_gates] || $inst eq $idle_gate} continue
        lappend balanced_gates $inst
    }
    for {set round 1} {$round <= 4} {incr round} {
        set mean [mean_latency core_clk]
        set inserted 0
        foreach gate $balanced_gates {
            set pins [gated_clock_pins $gate]
            if {![llength $pins]} continue
            set total 0.0
            foreach pin $pins {
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
            }
            set early [expr {$mean - $total / [llength $pins]}]
            if {$early <= $gate_balance_ps} continue
            set count [expr {max(1, int(round($early / 20.0)))}]
            lassign [$gate getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name clkbuf_gate_delay_$gate_delay_buffers
                incr gate_delay_buffers
            }
            puts [format "cts: round %d: %s's %d registers %.1f ps ahead of the mean, %d buffers" $round \
                [$gate getName] [llength $pins] $early $count]
            incr inserted
        }
        if {$inserted == 0} break
        estimate_parasitics -placement
    }
    puts "cts: $gate_delay_buffers buffers in front of gates for balance"
}

# Split the clock nets whose buffer or gate inputs see too slow an edge. The tree builder gave one lane's
# second-level buffer 17 leaf buffers spread over 84 um (run r08: 74 to 84 ps at those inputs at TT, against the
# specification's 60 ps), and the west capture buffers hang on a net that reaches the west edge. A net with a slow
# input is split in two along its longer side, and a copy of its driver, fed from the driver's own input, takes the
# half farther from the driver: every sink keeps its number of tree levels. Judged at SS on placement estimates,
# which read the r08 tree's slow inputs 85 to 104 ps at SS where sign-off read 70 to 87 ps at TT.
set clock_input_slew_target_ps 50
proc clock_input_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[string match BUF* $master_name] && [string match clkbuf* [$inst getName]]} {
            lappend pins [list $inst A]
        } elseif {[string match ICG* $master_name]} {
            lappend pins [list $inst CLK]
        }
    }
    return $pins
}
proc slow_clock_nets {target_ps} {
    set nets {}
    set worst 0.0
    set slow_pins {}
    foreach entry [clock_input_pins] {
        lassign $entry inst pin_name
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $target_ps} {
            set net [[$inst findITerm $pin_name] getNet]
            dict set nets [$net getName] $slew
            set driver [driver_inst $net]
            lappend slow_pins [list $slew [get_full_name $pin] [expr {$driver eq "" ? "a port" : [$driver getName]}]]
        }
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $slow_pins] 0 4] {
        puts [format "cts:   %.1f ps at %s, driven by %s" {*}$entry]
    }
    return [list $worst $nets]
}
proc split_clock_net {net} {
    set driver [driver_inst $net]
    if {$driver eq "" || !([string match clkbuf* [$driver getName]]
                           || ([dict size $::macro_gates] && [string match delaybuf* [$driver getName]]))} {
        puts "cts: clock net [$net getName] has a slow input but no tree buffer driving it; left as built"
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] < 2} {
        puts "cts: clock net [$net getName] has a slow input and one load; left as built"
        return 0
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set first [lrange $loads 0 [expr {$half - 1}]]
    set second [lrange $loads $half end]
    # The driver keeps the half whose centre is nearer to it
    lassign [$driver getLocation] driver_x driver_y
    set centre {}
    foreach group [list $first $second] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        lappend centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    lassign [lindex $centre 0] x0 y0
    lassign [lindex $centre 1] x1 y1
    if {abs($x0 - $driver_x) + abs($y0 - $driver_y) > abs($x1 - $driver_x) + abs($y1 - $driver_y)} {
        set moved $first
        lassign [lindex $centre 0] copy_x copy_y
        lassign [lindex $centre 1] keep_x keep_y
    } else {
        set moved $second
        lassign [lindex $centre 1] copy_x copy_y
        lassign [lindex $centre 0] keep_x keep_y
    }
    global clock_split_index
    set copy [odb::dbInst_create $::block [$driver getMaster] clkbuf_split_$clock_split_index]
    set copy_net [odb::dbNet_create $::block clknet_split_$clock_split_index]
    incr clock_split_index
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    # Each driver stands at the centre of its half; detailed placement legalizes both
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    $driver setLocation $keep_x $keep_y
    puts [format "cts: split clock net %s (%d loads over %.1f x %.1f um) with %s" [$net getName] \
        [llength $loads] [expr {$width / double($::dbu)}] [expr {$height / double($::dbu)}] [$copy getName]]
    return 1
}
# Two rounds at most: a third split the trunk nets near the root, whose copies stretched the nets above them, and
# the worst input went from 61.7 ps back to 100.6 ps on run r08's placement. The constraints are read again before
# each estimate, since the timer kept the slews of the tree before the split otherwise.
set clock_split_rounds 2
set clock_split_index 0
for {set round 1} {1} {incr round} {
    read_constraints constraints/pdcch_func.sdc
    set_max_transition -clock_path $clock_slew_target_ps [all_clocks]
    estimate_parasitics -placement
    lassign [slow_clock_nets $clock_input_slew_target_ps] worst slow_nets
    puts [format "cts: clock input slew round %d: worst %.1f ps at SS, %d nets over %d ps" $round $worst \
        [dict size $slow_nets] $clock_input_slew_target_ps]
    if {[dict size $slow_nets] == 0} break
    if {$round > $clock_split_rounds} {
        puts "cts: warning: [dict size $slow_nets] clock nets still have inputs over $clock_input_slew_target_ps ps after $clock_split_rounds rounds of splitting"
        break
    }
    set split 0
    dict for {name slew} $slow_nets {
        incr split [split_clock_net [$block findNet $name]]
    }
    if {$split == 0} {
        puts "cts: warning: clock nets with inputs over $clock_input_slew_target_ps ps that cannot be split: [dict keys $slow_nets]"
        break
    }
}
puts "cts: $clock_split_index clock nets split for input slew"

# Give a register clock pin whose edge is still too slow a buffer of its driver's master halfway along the wire.
# The grade's tree left one lane register 74 um from its leaf buffer, at 81.6 ps at SS.
#
# Release 2.1 (macro_clock_gates) gives the slow pins of one driver one buffer together, at the centre of the pins,
# split along the longer side at its widest gap until each group spans at most far_group_span_um. Run r24's tree had
# 62 slow pins, mostly read registers of grid banks 3, 5 and 6 at the south edge, 18 of them on one leaf: a buffer
# each put up to 18 BUFx12f inputs on one leaf's net, and their edges read up to 139 ps at SS on the extracted wires.
set far_group_span_um 30.0
proc far_groups {pins} {
    set xs {}
    set ys {}
    foreach entry $pins {
        lappend xs [lindex $entry 1]
        lappend ys [lindex $entry 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] < 2 || max($width, $height) <= $::far_group_span_um * $::dbu} {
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
    return [concat [far_groups [lrange $pins 0 [expr {$half - 1}]]] [far_groups [lrange $pins $half end]]]
}
set far_clock_buffers 0
set far_by_driver [dict create]
if {$register_clock_slew_target_ps > 0} {
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $register_clock_slew_target_ps} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set driver [driver_inst [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
        if {$driver eq ""} continue
        if {[dict size $macro_gates] && ![string match BUF* [[$driver getMaster] getName]]} {
            puts [format "cts: clock pin %s at %.1f ps at SS is driven by %s, not a buffer; left for the repair stage" \
                [get_full_name $pin] $slew [$driver getName]]
            continue
        }
        if {[dict size $macro_gates]} {
            lassign [$inst getLocation] load_x load_y
            dict lappend far_by_driver [$driver getName] [list [get_full_name $pin] $load_x $load_y $slew]
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lassign [$inst getLocation] load_x load_y
        set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
        insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pin -location [list $x $y] \
            -buffer_name clkbuf_far_$far_clock_buffers
        puts [format "cts: register clock pin %s at %.1f ps at SS: buffer at (%.1f, %.1f) um from %s" \
            [get_full_name $pin] $slew $x $y [$driver getName]]
        incr far_clock_buffers
    }
    # Release 2.1: one buffer for each group of a driver's slow pins, halfway to a lone pin as above
    dict for {driver_name pins} $far_by_driver {
        set driver [$block findInst $driver_name]
        lassign [$driver getLocation] driver_x driver_y
        foreach group [far_groups $pins] {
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
            insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $load_pins -location [list $x $y] \
                -buffer_name clkbuf_far_$far_clock_buffers
            puts [format "cts: %d register clock pins of %s up to %.1f ps at SS: buffer at (%.1f, %.1f) um" \
                [llength $group] $driver_name [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]] $x $y]
            incr far_clock_buffers
        }
    }
    puts "cts: $far_clock_buffers buffers for register clock pins over $register_clock_slew_target_ps ps"
}
report_clock_skew -digits 1

# Repair setup, then hold at both corners with a margin for the difference from extracted wires
reread_port_references constraints/pdcch_func.sdc
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
repair_hold $hold_margin_ps $hold_buffer_percent
progress "timing repair"
detailed_placement
optimize_mirroring
check_placement
global_connect
progress "detailed placement"

# Save the tree, for the hold repair in shift mode
write_db $build_dir/tree.odb
write_sdc $build_dir/tree.sdc
