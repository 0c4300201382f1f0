# pdcch scan stitching

# Sourced by flow/place.tcl after global placement, with the block loaded and no timing repair done yet
set scan_chain_count 8
set scan_columns 4
set scan_buffer BUFx2_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
set scan_dir $build_dir/scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the synchronizer flops, none of which may be on a chain
set synchronizers {}
set channel [open $synth_dir/synchronizers.txt]
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
        dict set synchronizers $line 1
    }
}
close $channel

# Find the registers that reg_clk reaches, through buffers, inverters and clock gates
set reg_flops {}
set pending [list [[$block findBTerm reg_clk] getNet]]
set visited {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set reg_flops [$inst getName] 1
        } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# Collect the scan flops with their centres
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set core_flops {}
set tail_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $synchronizers $name]} {
        error "synchronizer flop $name was swapped to a scan flop"
    }
    lassign [centre $inst] x y
    if {[dict exists $reg_flops [$inst getName]]} {
        lappend tail_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}

# Size the chains evenly; chain 0 carries the reg_clk flops at its tail
set total [expr {[llength $core_flops] + [llength $tail_flops]}]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}
set core_counts [lreplace $lengths 0 0 [expr {[lindex $lengths 0] - [llength $tail_flops]}]]

# Order each chain through a vertical strip of the core, west to east. Inside a strip the chain runs down and up
# an even number of columns, so that it starts and ends at the north edge, where the scan pins are.
proc column_order {flops columns} {
    set flops [lsort -real -index 1 $flops]
    set order {}
    set count [llength $flops]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real $direction -index 2 [lrange $flops $first $last]]
    }
    return $order
}
set core_flops [lsort -real -index 1 $core_flops]
set chains {}
set first 0
foreach count $core_counts {
    lappend chains [column_order [lrange $core_flops $first [expr {$first + $count - 1}]] $scan_columns]
    incr first $count
}

# Order the reg_clk flops by nearest neighbour from the end of chain 0
set tail_order {}
lassign [lrange [lindex $chains 0 end] 1 2] x y
while {[llength $tail_flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $tail_flops {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set flop [lindex $tail_flops $best]
    lappend tail_order $flop
    set tail_flops [lreplace $tail_flops $best $best]
    lassign [lrange $flop 1 2] x y
}

# The net on an output pin, created if the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[string map {\\ {}} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Place a new cell at a point, for the detailed placer to legalize
proc place_cell {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Stitch: SI from the previous stage's QN, the first from a buffer on scan_in, the last QN to scan_out's buffer
file mkdir $scan_dir
set table [open $scan_dir/chains.txt w]
puts $table "# Generated by flow/scan_stitch.tcl: one block per chain, its stages in shift order"
set tie_master_names {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set stages [lindex $chains $chain]
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]

    # Buffer scan_in, which buffer_ports left alone while it drove nothing
    set in_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect [$in_bterm getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm Y] connect $previous
    place_cell $in_buffer [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 4.0}]

    set instances {}
    set lockups 0
    set flops [llength $stages]
    foreach flop $stages {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        lappend instances [$inst getName]
    }

    # A chain of core_clk flops enters the reg_clk flops through a lockup latch. The latch is clocked by core_clk
    # and transparent while it is low, so the last core flop's new value reaches the reg_clk flops only half a
    # period after the core_clk edge that launched it. In shift mode both clocks rise together at the pins, and
    # the two trees differ in insertion delay, so a direct path would race the reg_clk edge if that tree is the
    # later one. With the latch, hold has half a period against that skew and setup the other half. A latch on
    # reg_clk that is transparent while reg_clk is low would still be open when a late reg_clk edge arrives, and
    # would pass the race on.
    if {$chain == 0 && [llength $tail_order]} {
        set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_0]
        [$lockup findITerm CLK] connect [[$block findBTerm core_clk] getNet]
        [$lockup findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_0_Q]
        [$lockup findITerm Q] connect $previous
        place_cell $lockup {*}[lrange [lindex $stages end] 1 2]
        lappend instances [$lockup getName]
        incr lockups
        foreach flop $tail_order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            lappend instances [$inst getName]
        }
        incr flops [llength $tail_order]
    }

    # End no chain on a synchronizer's first stage
    set last [string map {\\ {}} [lindex $instances end]]
    if {[dict exists $synchronizers $last]} {
        error "chain $chain ends on synchronizer flop $last"
    }

    # Drive scan_out from the last QN through the port buffer, in place of the tie cell
    set out_driver ""
    foreach iterm [[$out_bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_driver [$iterm getInst]
        }
    }
    if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set out_input [$out_driver findITerm A]
    set tie_net [$out_input getNet]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set tie_master_names [[[$iterm getInst] getMaster] getName] 1
        }
    }
    $out_input disconnect
    $out_input connect $previous

    puts $table "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length $flops inversions $flops lockup $lockups"
    foreach name $instances {
        puts $table "  [string map {\\ {}} $name]"
    }
    puts "scan: chain $chain with $flops flops and $lockups lockup latch, last [lindex $instances end]"
}
close $table
if {[dict keys $tie_master_names] ne [list [lindex $tie_low 0]]} {
    error "scan_out was driven by [dict keys $tie_master_names], not the tie-low cell"
}

# Buffer scan_en, which buffer_ports skipped because of its case analysis; the repair then builds its tree
set enable_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_en_buffer]
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
set buffered_enable [odb::dbNet_create $block scan_en_buffered]
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $buffered_enable
}
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm Y] connect $buffered_enable
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
place_cell $enable_buffer [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 4.0}]
puts "scan: $total flops on $scan_chain_count chains, [llength $tail_order] of them on reg_clk"
