# Scratch route of the changed nets

# Run from a checkout at the commit of run r12, since the flow's settings are sourced
source flow/settings.tcl
source [file join [file dirname [info script]] wire_ops.tcl]
set_thread_count 4

# Report progress with the elapsed time
set start [clock milliseconds]
proc stamp {step} {
    puts [format "scratch: %s after %.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Check the settings: PREROUTE_DEF, CHANGED_NETS, CHANGED_GUIDES and SCRATCH_DIR. With PREROUTE_DB set instead of
# PREROUTE_DEF and CHANGED_GUIDES (a side test), the session starts from the pre-route database, which holds the
# guides already.
set from_db [expr {[info exists ::env(PREROUTE_DB)] && $::env(PREROUTE_DB) ne ""}]
foreach name [expr {$from_db ? {CHANGED_NETS SCRATCH_DIR} : {PREROUTE_DEF CHANGED_NETS CHANGED_GUIDES SCRATCH_DIR}}] {
    if {![info exists ::env($name)]} {
        error "scratch: $name is not set"
    }
}
set scratch_dir $::env(SCRATCH_DIR)
file mkdir $scratch_dir

# Read the pre-route DEF with the kit's LEFs as the floorplan stage does, or the pre-route database
if {$from_db} {
    read_db $::env(PREROUTE_DB)
    stamp "database read"
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    read_def $::env(PREROUTE_DEF)
    stamp "DEF read"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The global router's grid, on which the guides are: the DEF carries it (GCELLGRID X 0 DO 420 STEP 570, Y 0 DO 280
# STEP 570 as in run r12's detailed route log); made here only if it did not
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
    $grid addGridPatternX 0 420 570
    $grid addGridPatternY 0 280 570
    puts "scratch: gcell grid created"
} else {
    puts "scratch: gcell grid from the DEF (GCELLGRID lines)"
}

# Read the changed nets, one a line in CHANGED_NETS
set changed [dict create]
set channel [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "scratch: changed net $name not found"
    }
    dict set changed $name 1
}
close $channel
puts "scratch: [dict size $changed] changed nets: [dict keys $changed]"

# Hold every other net: special, with its wire's shapes as special wires, and its wire removed
set counts [dict create nets 0 with_wire 0 seg 0 via 0 rect 0 already_special 0]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name]} {
        if {[$net getWire] ne "NULL"} {
            error "scratch: changed net $name has a wire in the DEF"
        }
        continue
    }
    if {[$net isSpecial]} {
        dict incr counts already_special
        continue
    }
    dict incr counts nets
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    foreach bterm [$net getBTerms] {
        $bterm setSpecial
    }
    if {$from_db} {
        # the database holds every net's guides; the router stops on a special net's (DRT-0218)
        $net clearGuides
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict incr counts with_wire
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        set kind [lindex $shape 0]
        dict incr counts $kind
        if {$kind eq "via"} {
            lassign $shape - via - x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape - layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy $wire
}
puts "scratch: held nets [dict get $counts nets] ([dict get $counts with_wire] with wires), special before\
    [dict get $counts already_special]; special shapes: [dict get $counts seg] segments, [dict get $counts via] vias,\
    [dict get $counts rect] patches"
set routable 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr routable
    }
}
puts "scratch: $routable nets not special"
stamp "held nets converted"

# As the stage: routing layers, then the changed nets' guides from the stage's incremental global route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
if {!$from_db} {
    read_guides $::env(CHANGED_GUIDES)
    stamp "guides read"
}

# The stage's detailed_route call
set drc_report $scratch_dir/scratch_drc.rpt
file delete $drc_report
set route_start [clock milliseconds]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
puts [format "scratch: detailed_route took %.1f s" [expr {([clock milliseconds] - $route_start) / 1000.0}]]
stamp "detailed route"

# Write the changed nets' wiring as encoder operations for the splice, and a DEF of the scratch result
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set open_nets {}
set channel [open $scratch_dir/routed_ops.tcl w]
dict for {name -} $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend open_nets $name
        continue
    }
    puts $channel [list $name [wire_ops $wire]]
    set shapes [wire_shapes $wire]
    set vias 0
    set length 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            incr vias
        } else {
            lassign $shape - - x1 y1 x2 y2
            incr length [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
        }
    }
    puts "scratch: net $name routed: [llength $shapes] shapes, $vias vias, segment length $length dbu"
}
close $channel
puts "scratch: $violations routing violations in the report, [llength $open_nets] changed nets without wires: $open_nets"
write_def $scratch_dir/scratch.def
stamp "written"
