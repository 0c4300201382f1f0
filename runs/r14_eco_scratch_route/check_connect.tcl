# Connectivity of the changed nets

# Read the database DB
source [file join [file dirname [info script]] wire_ops.tcl]
set_thread_count 4
read_db $::env(DB)
set block [ord::get_db_block]

# Read the changed nets, one a line in CHANGED_NETS
set channel [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel

# Find the root of a node's group, halving the path
proc find {i} {
    while {$::parent($i) != $i} {
        set ::parent($i) $::parent($::parent($i))
        set i $::parent($i)
    }
    return $i
}

# Join each net's wire and pin shapes where boxes on one layer touch or overlap (a via joins its metal boxes).
# A net is connected when it forms one group that holds every pin.
set failures 0
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "check_connect: FAIL $name has no wire"
        incr failures
        continue
    }
    # nodes: a list of boxes {layer x1 y1 x2 y2} each; pins first
    set nodes {}
    set pin_names {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend nodes $boxes
        lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend nodes $boxes
        lappend pin_names "PIN/[$bterm getName]"
    }
    set pin_count [llength $nodes]
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via - x y
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            lappend nodes $boxes
        } else {
            lappend nodes [list [lrange $shape 1 end]]
        }
    }
    set n [llength $nodes]
    array unset ::parent
    for {set i 0} {$i < $n} {incr i} {
        set ::parent($i) $i
    }
    for {set i 0} {$i < $n} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
            set joined 0
            foreach a [lindex $nodes $i] {
                lassign $a la ax1 ay1 ax2 ay2
                foreach b [lindex $nodes $j] {
                    lassign $b lb bx1 by1 bx2 by2
                    if {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                set ::parent([find $i]) [find $j]
            }
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $n} {incr i} {
        dict lappend groups [find $i] $i
    }
    set pin_roots {}
    for {set i 0} {$i < $pin_count} {incr i} {
        lappend pin_roots [find $i]
    }
    set pin_roots [lsort -unique $pin_roots]
    set ok [expr {[dict size $groups] == 1}]
    if {!$ok} {
        incr failures
    }
    puts [format "check_connect: %s %s: %d pins (%s), %d wire shapes, %d group(s), pins in %d group(s)" \
        [expr {$ok ? "PASS" : "FAIL"}] $name $pin_count [join $pin_names ", "] [expr {$n - $pin_count}] \
        [dict size $groups] [llength $pin_roots]]
}
puts "check_connect: $failures failures"
