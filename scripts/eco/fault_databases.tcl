# Faulty ECO databases for the ECO checks

# Check the settings
set threads [expr {[info exists ::env(THREADS)] && $::env(THREADS) ne "" ? $::env(THREADS) : 2}]
set_thread_count $threads
foreach name {START BANNED OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "fault_databases: $name is not set"
    }
}
foreach name {START BANNED} {
    if {![file isfile $::env($name)]} {
        error "fault_databases: $name $::env($name) not found"
    }
}
set start $::env(START)
set out $::env(OUT)
set only [expr {[info exists ::env(ONLY)] ? $::env(ONLY) : ""}]
file mkdir $out
set step_um 2.16

# Read the banned masters
set channel [open $::env(BANNED)]
foreach line [split [read $channel] \n] {
    set text [string trim [lindex [split $line #] 0]]
    if {$text ne ""} {
        set banned($text) 1
    }
}
close $channel

# Read a fresh copy of the start, damage it with the body, and write it
proc fault_copy {name body} {
    if {$::only ne "" && $name ni $::only} {
        return
    }
    set ::db [odb::dbDatabase_create]
    odb::read_db $::db $::start
    set ::block [[$::db getChip] getBlock]
    set ::dbu [$::block getDbUnitsPerMicron]
    set ::step [expr {round($::step_um * $::dbu)}]
    set note [uplevel #0 $body]
    odb::write_db $::db $::out/$name.odb
    odb::dbDatabase_destroy $::db
    puts "fault_databases: $name.odb: $note"
}

# Instances of the block sorted by name, with a filter on their masters
proc sorted_insts {filter} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[{*}$filter [$inst getMaster]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Master filters
proc is_macro {master} {
    return [$master isBlock]
}

proc is_standard_cell {master} {
    return [expr {[$master getType] eq "CORE"}]
}

# Move one macro
fault_copy macro_moved {
    set inst [lindex [sorted_insts is_macro] 0]
    lassign [$inst getLocation] x y
    # Release the macro's fixed status while it moves, so that only its place differs
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus $status
    set note "[$inst getName] moved by $step_um um"
}

# Move one signal pin along its edge
fault_copy pin_moved {
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 1} {
            lappend pins [list [$bterm getName] $bterm]
        }
    }
    set bterm [lindex [lsort -index 0 $pins] 0 1]
    set bpin [lindex [$bterm getBPins] 0]
    set status [$bpin getPlacementStatus]
    set boxes {}
    foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        # Pins on the west and east edges move north, the others east
        if {$x1 == [$die xMin] || $x2 == [$die xMax]} {
            odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
        } else {
            odb::dbBox_create $bpin $layer [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2
        }
    }
    $bpin setPlacementStatus $status
    set note "[$bterm getName] moved by $step_um um"
}

# Swap every banned instance but one to an allowed twin of the same base and drive
fault_copy banned_left {
    set swapped 0
    set left {}
    foreach inst [sorted_insts is_standard_cell] {
        set name [[$inst getMaster] getName]
        if {![info exists banned($name)]} continue
        if {![llength $left]} {
            lappend left "[$inst getName] ($name)"
            continue
        }
        set twin NULL
        if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $name -> base]} {
            foreach flavour {L R SL} {
                if {![info exists banned(${base}_ASAP7_75t_$flavour)]} {
                    set twin [$db findMaster ${base}_ASAP7_75t_$flavour]
                    if {$twin ne "NULL"} break
                }
            }
        }
        if {$twin eq "NULL"} {
            error "fault_databases: no allowed twin for [$inst getName] ($name)"
        }
        $inst swapMaster $twin
        incr swapped
    }
    if {![llength $left]} {
        error "fault_databases: $start holds no banned instance"
    }
    set note "$swapped banned instances swapped, [join $left] left"
}

# Swap every 16th standard cell to another flavour: LVT to RVT, the others to LVT
fault_copy resized {
    set cells [sorted_insts is_standard_cell]
    set swapped 0
    set index 0
    foreach inst $cells {
        if {[incr index] % 16} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "L" ? "R" : "L"}]]
        if {$twin eq "NULL" || [info exists banned([$twin getName])]} continue
        $inst swapMaster $twin
        incr swapped
    }
    set note [format "%d of %d standard cells swapped to another flavour, %.2f%%" \
        $swapped [llength $cells] [expr {100.0 * $swapped / [llength $cells]}]]
}

# Move every 500th standard cell one placement site east
fault_copy moved_few {
    set cells [sorted_insts is_standard_cell]
    set moved 0
    set index 0
    foreach inst $cells {
        if {[incr index] % 500} continue
        lassign [$inst getLocation] x y
        set site_width [[[$inst getMaster] getSite] getWidth]
        $inst setLocation [expr {$x + $site_width}] $y
        incr moved
    }
    set note [format "%d of %d standard cells moved one site, %.2f%%" \
        $moved [llength $cells] [expr {100.0 * $moved / [llength $cells]}]]
}
