# pdcch clock tree and timing repair

source flow/views.tcl
read_views {SS FF}
read_db $build_dir/placed.odb
set_dont_use $dont_use
read_constraints constraints/pdcch_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_seconds [clock seconds]
proc progress {step} {
    puts [format "cts: %s after %d s" $step [expr {[clock seconds] - $::start_seconds}]]
}

# Estimate clock wires as M5, where the tree is routed, instead of the platform's thin-layer average
set_wire_rc -clock -layer $clock_wire_layer

# Hold clock slews below the sign-off limit of 60 ps at TT with room for the slow corner
set clock_slew_target_ps 45
set_max_transition -clock_path $clock_slew_target_ps [all_clocks]

# Sort the registers by the clock net that reaches them before the tree: core_clk alone may clock an SRAM
set core_root [[$block findBTerm core_clk] getNet]
set core_registers {}
foreach iterm [$core_root getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set core_registers [[$iterm getInst] getName] 1
    }
}

# Take the SRAM clock pins off the tree. The tree builder gives macros a tree of their own, which clocked them far
# ahead of the registers, so they join the register tree's leaves once it is built.
set macro_clock_pin clk
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getName]
    [$inst findITerm $macro_clock_pin] disconnect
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
        if {[dict exists $core_registers [[$iterm getInst] getName]]} {
            incr registers
        } else {
            incr foreign
        }
    }
    if {$registers && !$foreign} {
        lappend leaf_buffers [list $inst {*}[$inst getLocation]]
    }
}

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
    foreach parent_pin [$parent getITerms] {
        set driver [$parent_pin getInst]
        if {[$parent_pin isOutputSignal] && [string match clkbuf* [$driver getName]]} {
            set parent [[$driver findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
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
report_clock_skew -digits 1

# Repair setup, then hold at both corners with a margin for the difference from extracted wires
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
progress "timing repair"
detailed_placement
optimize_mirroring
check_placement
global_connect
progress "detailed placement"

# Save the tree, for the hold repair in shift mode
write_db $build_dir/tree.odb
write_sdc $build_dir/tree.sdc
