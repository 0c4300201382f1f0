# Threshold flavour and banned cell report

# Read the final database
source flow/settings.tcl
source scripts/report/report_file.tcl
set database [env_or DATABASE $build_dir/final/$design.odb]
set slvt_limit_pct 35.0

report_open slvt_share
if {![report_read_db $database]} {
    report_close "no figure"
    report_open banned_cells
    report_problem "$database not built"
    report_close "no figure"
    exit 1
}
set block [ord::get_db_block]

# Count standard cells by flavour and master, taps and fill aside
set counts [dict create L 0 R 0 SL 0 other 0]
set masters [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    dict incr masters $name
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}

# Check the SLVT share
set slvt_pct [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
report_line "standard cells $cells"
foreach flavour {L R SL other} {
    report_line [format "%-5s %7d  %5.1f%%" $flavour [dict get $counts $flavour] \
        [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}]]
}
if {$cells == 0} {
    report_problem "no standard cell in $database"
}
if {$slvt_pct > $slvt_limit_pct} {
    report_problem [format "SLVT share %.1f%% is over %.0f%%" $slvt_pct $slvt_limit_pct]
}
report_close [format "SLVT %.2f%% of %d cells, limit %.0f%%" $slvt_pct $cells $slvt_limit_pct]

# Count instances of every cell on the dont-use list
report_open banned_cells
report_line "database $database"
report_line "[llength $dont_use] cells on flow/dont_use.txt"
set banned 0
dict for {name count} $masters {
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            report_line [format "%-28s %6d" $name $count]
            incr banned $count
            break
        }
    }
}
if {[llength $dont_use] == 0} {
    report_problem "flow/dont_use.txt lists no cell"
}
if {$banned > 0} {
    report_problem "limit 0"
}
report_close "$banned banned instances"
exit $report_failed
