# Floorplan utilization report

# Read the floorplan's database
source flow/settings.tcl
source scripts/report/report_file.tcl
set database [env_or DATABASE $build_dir/floorplan.odb]
set tolerance_points 1.5
report_open utilization

if {![report_read_db $database]} {
    report_close "no figure"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard cells and macros, taps and fill aside
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Divide by the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_line [format "core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    $core_area]
report_line [format "standard cells %d, %.1f um2" $cells $cell_area]
report_line [format "macros %d, %.1f um2" $macros $macro_area]
report_line [format "taps and fill %.1f um2, not counted (%.2f points)" $physical_area \
    [expr {100.0 * $physical_area / $core_area}]]
# A netlist on an outline that an earlier release fixed (FIXED_OUTLINE=1, release 2.1 on release 2.0's outline)
# does not size its floorplan, so only a utilization above the target's band is a fault there: it would leave less
# room than the flow was tuned for. Release 2.1's netlist fills 51.5% of release 2.0's core (run r24).
set fixed_outline [env_or FIXED_OUTLINE 0]
if {$fixed_outline} {
    report_line [format "utilization %.2f%%, at most %.1f%% on an outline fixed by an earlier release" $used \
        [expr {100 * $utilization + $tolerance_points}]]
    if {$used - 100 * $utilization > $tolerance_points} {
        report_problem [format "%.2f%% is more than %.1f points over %.0f%%" $used $tolerance_points \
            [expr {100 * $utilization}]]
    }
} else {
    report_line [format "utilization %.2f%%, target %.0f%% within %.1f points" $used [expr {100 * $utilization}] \
        $tolerance_points]
    if {abs($used - 100 * $utilization) > $tolerance_points} {
        report_problem [format "%.2f%% is more than %.1f points from %.0f%%" $used $tolerance_points \
            [expr {100 * $utilization}]]
    }
}
report_close [format "utilization %.2f%%" $used]
exit $report_failed
