# ECO database against the frozen one

# Threads, reports and limits
set threads [expr {[info exists ::env(THREADS)] && $::env(THREADS) ne "" ? $::env(THREADS) : 2}]
set_thread_count $threads
set reports {eco_banned eco_changes eco_macros eco_pins}
set share_limit_pct [expr {[info exists ::env(SHARE_LIMIT_PCT)] && $::env(SHARE_LIMIT_PCT) ne "" ? $::env(SHARE_LIMIT_PCT) : 5}]
if {![string is double -strict $share_limit_pct] || $share_limit_pct < 0} {
    foreach report $reports {
        puts "FAIL $report: no figure (SHARE_LIMIT_PCT is not a share: $share_limit_pct)"
    }
    exit 1
}
set examples 20

# Check the settings
set unset {}
foreach name {FROZEN_DB ECO_DB BANNED REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend unset $name
    }
}
if {[llength $unset]} {
    foreach report $reports {
        puts "FAIL $report: no figure ([join $unset {, }] not set)"
    }
    exit 1
}
source scripts/report/report_file.tcl
set input_problems {}

# Write a line to the report file only
proc report_detail {text} {
    puts $::report_channel "  $text"
}

# Name the first changes in the verdict, the rest in the file
proc report_changes {found} {
    foreach text [lrange $found 0 [expr {$::examples - 1}]] {
        report_problem $text
    }
    if {[llength $found] > $::examples} {
        foreach text [lrange $found $::examples end] {
            report_detail $text
        }
        report_problem "[expr {[llength $found] - $::examples}] more in the file"
    }
}

# Convert database units to microns
proc microns {value} {
    return [format %g [expr {double($value) / $::dbu}]]
}

# Read the banned masters, and refuse any line that is not one master name
set banned_names {}
if {![file isfile $::env(BANNED)]} {
    lappend input_problems "BANNED $::env(BANNED) not found"
} elseif {[catch {open $::env(BANNED)} channel]} {
    lappend input_problems "BANNED $::env(BANNED) cannot be read: $channel"
} else {
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set text [string trim [lindex [split $line #] 0]]
        if {$text eq ""} continue
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $text]} {
            lappend input_problems "BANNED line $number is not one master name: [string trim $line]"
            continue
        }
        set banned($text) 1
        lappend banned_names $text
    }
    close $channel
    if {[llength $banned_names] == 0} {
        lappend input_problems "BANNED $::env(BANNED) names no master"
    }
}

# Read each database into a database of its own
proc read_database {name} {
    set path $::env($name)
    if {![file isfile $path]} {
        lappend ::input_problems "$name $path not found"
        return ""
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        lappend ::input_problems "$name $path cannot be read: $message"
        return ""
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        lappend ::input_problems "$name $path holds no block"
        return ""
    }
    puts "eco_checks: read $name $path"
    return $db
}

set databases {}
foreach name {FROZEN_DB ECO_DB} {
    dict set databases $name [read_database $name]
}

# Refuse a list that names no master of the ECO's libraries, since it would check nothing
set eco_db [dict get $databases ECO_DB]
if {$eco_db ne "" && [llength $banned_names]} {
    set known 0
    foreach name $banned_names {
        if {[$eco_db findMaster $name] ne "NULL"} {
            incr known
        }
    }
    puts "eco_checks: $known of [llength $banned_names] banned names are masters of the ECO database's libraries"
    if {$known == 0} {
        lappend input_problems "BANNED $::env(BANNED) names no master of the ECO database's libraries"
    }
}

# Close every report as not run when an input is missing or unreadable
if {[llength $input_problems]} {
    foreach report $reports {
        report_open $report
        foreach problem $input_problems {
            report_problem $problem
        }
        report_close "no figure"
    }
    exit 1
}
set frozen_block [[[dict get $databases FROZEN_DB] getChip] getBlock]
set eco_block [[[dict get $databases ECO_DB] getChip] getBlock]
set dbu [$frozen_block getDbUnitsPerMicron]
if {[$eco_block getDbUnitsPerMicron] != $dbu} {
    foreach report $reports {
        report_open $report
        report_problem "ECO_DB has [$eco_block getDbUnitsPerMicron] units a micron, FROZEN_DB $dbu"
        report_close "no figure"
    }
    exit 1
}

# Sort a master into macro, fill, tap or cell: fill by LEF class CORE SPACER or a FILLER or DECAP name, taps by
# class CORE WELLTAP or a TAPCELL name
proc master_kind {master} {
    set name [$master getName]
    if {![info exists ::kinds($name)]} {
        set type [$master getType]
        if {[$master isBlock]} {
            set ::kinds($name) macro
        } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
            set ::kinds($name) fill
        } elseif {$type eq "CORE_WELLTAP" || [regexp {^TAPCELL} $name]} {
            set ::kinds($name) tap
        } elseif {[string match CORE* $type]} {
            set ::kinds($name) cell
        } else {
            set ::kinds($name) other
        }
    }
    return $::kinds($name)
}

# Record each instance but fill: kind, master, x, y, orientation and status
proc instance_records {block side} {
    upvar #0 records_$side records
    array set records {}
    set counts [dict create macro 0 fill 0 tap 0 cell 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [master_kind $master]
        dict incr counts $kind
        if {$kind eq "fill"} continue
        set records([$inst getName]) [list $kind [$master getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $counts
}

set frozen_counts [instance_records $frozen_block frozen]
set eco_counts [instance_records $eco_block eco]
puts "eco_checks: frozen [dict get $frozen_counts cell] standard cells, ECO [dict get $eco_counts cell]"

# Banned instances in the ECO database
report_open eco_banned
report_line "database $::env(ECO_DB)"
report_line "[llength $banned_names] banned masters in $::env(BANNED)"
set banned_counts [dict create]
set banned_instances {}
foreach name [lsort [array names records_eco]] {
    set master [lindex $records_eco($name) 1]
    if {[info exists banned($master)]} {
        dict incr banned_counts $master
        lappend banned_instances "$name $master"
    }
}
set banned_total 0
foreach master [lsort [dict keys $banned_counts]] {
    report_line [format "%-28s %6d" $master [dict get $banned_counts $master]]
    incr banned_total [dict get $banned_counts $master]
}
foreach line [lrange $banned_instances 0 [expr {$examples - 1}]] {
    report_detail $line
}
if {$banned_total > 0} {
    report_problem "limit 0"
}
report_close "$banned_total banned [expr {$banned_total == 1 ? "instance" : "instances"}]"

# Changed standard cells; banned ones, fill and taps are counted apart
report_open eco_changes
report_line "frozen $::env(FROZEN_DB)"
report_line "ECO $::env(ECO_DB)"
set count_names {added removed resized moved both banned_swapped banned_moved banned_removed \
    tap_added tap_removed tap_moved tap_resized}
foreach name $count_names {
    set changes($name) {}
}
foreach name [array names records_frozen] {
    lassign $records_frozen($name) kind master x y orient
    if {$kind ni {cell tap}} continue
    set was_banned [info exists banned($master)]
    if {![info exists records_eco($name)] || [lindex $records_eco($name) 0] ne $kind} {
        if {$kind eq "tap"} {
            lappend changes(tap_removed) $name
        } elseif {$was_banned} {
            lappend changes(banned_removed) $name
        } else {
            lappend changes(removed) $name
        }
        continue
    }
    lassign $records_eco($name) - eco_master eco_x eco_y eco_orient
    set resized [expr {$eco_master ne $master}]
    set moved [expr {$eco_x != $x || $eco_y != $y || $eco_orient ne $orient}]
    if {$kind eq "tap"} {
        if {$resized} {
            lappend changes(tap_resized) $name
        }
        if {$moved} {
            lappend changes(tap_moved) $name
        }
    } elseif {$was_banned} {
        if {$resized} {
            lappend changes(banned_swapped) $name
        }
        if {$moved} {
            lappend changes(banned_moved) $name
        }
    } else {
        if {$resized} {
            lappend changes(resized) "$name $master to $eco_master"
        }
        if {$moved} {
            lappend changes(moved) "$name from [microns $x] [microns $y] $orient to [microns $eco_x] [microns $eco_y] $eco_orient"
        }
        if {$resized && $moved} {
            lappend changes(both) $name
        }
    }
}
foreach name [array names records_eco] {
    set kind [lindex $records_eco($name) 0]
    if {$kind ni {cell tap}} continue
    if {![info exists records_frozen($name)] || [lindex $records_frozen($name) 0] ne $kind} {
        lappend changes([expr {$kind eq "tap" ? "tap_added" : "added"}]) "$name [lindex $records_eco($name) 1]"
    }
}
foreach name $count_names {
    set count($name) [llength $changes($name)]
}

# An instance that is both resized and moved counts once
set cells [dict get $frozen_counts cell]
set changed [expr {$count(added) + $count(removed) + $count(resized) + $count(moved) - $count(both)}]
set share_pct [expr {$cells ? 100.0 * $changed / $cells : 0.0}]
report_line "standard cells: frozen $cells, ECO [dict get $eco_counts cell]"
report_line "added $count(added)"
report_line "removed $count(removed)"
report_line "resized $count(resized)"
report_line "moved $count(moved), $count(both) of them resized too"
report_line "banned swaps, not counted: $count(banned_swapped) resized, $count(banned_moved) moved, $count(banned_removed) removed"
report_line "fill, not counted: frozen [dict get $frozen_counts fill], ECO [dict get $eco_counts fill]"
report_line "taps, not counted: frozen [dict get $frozen_counts tap], ECO [dict get $eco_counts tap],\
    $count(tap_added) added, $count(tap_removed) removed, $count(tap_resized) resized, $count(tap_moved) moved"
if {[dict get $frozen_counts other] || [dict get $eco_counts other]} {
    report_line "other physical cells, not counted: frozen [dict get $frozen_counts other], ECO [dict get $eco_counts other]"
}
foreach name {added removed resized moved banned_swapped banned_removed} {
    foreach line [lrange [lsort $changes($name)] 0 [expr {$examples - 1}]] {
        report_detail "$name $line"
    }
}
if {$cells == 0} {
    report_problem "FROZEN_DB holds no standard cell"
}
if {$share_pct > $share_limit_pct} {
    report_problem [format "share %.3f%% is over %g%%" $share_pct $share_limit_pct]
}
report_close [format "%d of %d standard cells changed, %.3f%%, limit %g%%" $changed $cells $share_pct $share_limit_pct]

# Macros keep their location, orientation and status
report_open eco_macros
set macros 0
set kept 0
set found {}
foreach name [lsort [array names records_frozen]] {
    lassign $records_frozen($name) kind master x y orient status
    if {$kind ne "macro"} continue
    incr macros
    set was "[microns $x] [microns $y] $orient $status"
    if {![info exists records_eco($name)]} {
        lappend found "$name ($master) removed"
        continue
    }
    lassign $records_eco($name) eco_kind eco_master eco_x eco_y eco_orient eco_status
    set now "[microns $eco_x] [microns $eco_y] $eco_orient $eco_status"
    if {$eco_master ne $master} {
        lappend found "$name is $eco_master, was $master"
    } elseif {$now ne $was} {
        lappend found "$name moved from $was to $now"
    } else {
        incr kept
    }
}
foreach name [lsort [array names records_eco]] {
    if {[lindex $records_eco($name) 0] eq "macro" && ![info exists records_frozen($name)]} {
        lappend found "$name ([lindex $records_eco($name) 1]) added"
    }
}
report_changes $found
if {$macros == 0} {
    report_problem "FROZEN_DB holds no macro"
}
report_close "$kept of $macros macros in place"

# Block pins keep every shape on its layer
proc pin_shapes {block} {
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}

proc shape_words {boxes} {
    set words {}
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        lappend words "$layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
    }
    return [expr {[llength $words] ? [join $words ", "] : "no shape"}]
}

report_open eco_pins
set frozen_pins [pin_shapes $frozen_block]
set eco_pins [pin_shapes $eco_block]
set kept 0
set found {}
dict for {name boxes} $frozen_pins {
    if {![dict exists $eco_pins $name]} {
        lappend found "$name removed"
    } elseif {[dict get $eco_pins $name] ne $boxes} {
        lappend found "$name was [shape_words $boxes], is [shape_words [dict get $eco_pins $name]]"
    } else {
        incr kept
    }
}
foreach name [dict keys $eco_pins] {
    if {![dict exists $frozen_pins $name]} {
        lappend found "$name added"
    }
}
report_changes $found
if {[dict size $frozen_pins] == 0} {
    report_problem "FROZEN_DB holds no block pin"
}
report_close "$kept of [dict size $frozen_pins] block pins unchanged"

exit $report_failed
