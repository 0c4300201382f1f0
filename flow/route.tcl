# pdcch routing

source flow/views.tcl
source flow/port_references.tcl
read_views {SS FF}
read_db $build_dir/cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/pdcch_func.sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set start_seconds [clock seconds]
proc progress {step} {
    puts [format "route: %s after %d s" $step [expr {[clock seconds] - $::start_seconds}]]
}

# Route signals on M2 to M7 and clocks from M4, leaving M8 and M9 to the supply mesh
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# Route globally, and stop on any overflow
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose
progress "global route"

# Repair what the routed wires show, then legalize and route the changes again. Slew keeps 35% in hand here: in
# run r04 the pins that came out over the 320 ps limit after detailed routing had 233 to 254 ps on the global
# route's wires and up to 1.5 times that once extracted, so the 20% of the earlier stages left them unrepaired.
set route_slew_margin_pct 35
estimate_parasitics -global_routing
reread_port_references constraints/pdcch_func.sdc
repair_design -slew_margin $route_slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
repair_hold $hold_margin_ps $hold_buffer_percent

# Allow long moves, because the repair buffers long wires to the north SRAMs' far pins inside their channels,
# which hold no rows, and the nearest free site is beyond the macro's height
set max_displacement {1000 300}
detailed_placement -max_displacement $max_displacement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_incremental.rpt
global_connect
progress "global route repair"

# Report timing with global-route parasitics
estimate_parasitics -global_routing
reread_port_references constraints/pdcch_func.sdc
tee -file $report_dir/global_route_timing.txt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_worst_slack -min -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_tns -digits 1}

# Check antennas. The kit's LEF gives no antenna ratios and the library has no diode, so there is nothing for
# repair_antennas to fix or insert; the check stays to catch a changed kit.
check_antennas
progress "antennas"

# Route in detail with the guides of the global route
set detailed_route_iterations 64
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
progress "detailed route"

# Save the routed block
write_db $build_dir/route.odb
write_sdc $build_dir/route.sdc
