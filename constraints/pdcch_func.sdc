# pdcch functional mode

# Clocks. A speed grade sets PDCCH_CORE_PERIOD_PS and PDCCH_CROSSING_BOUND_PS; release 1.x takes the defaults
set core_period 904.2
if {[info exists ::env(PDCCH_CORE_PERIOD_PS)]} {
    set core_period $::env(PDCCH_CORE_PERIOD_PS)
}
set crossing_bound 900
if {[info exists ::env(PDCCH_CROSSING_BOUND_PS)]} {
    set crossing_bound $::env(PDCCH_CROSSING_BOUND_PS)
}
set reg_period 5000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is its own mode, so the functional paths through the scan flops are timed with the enable low
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the standard-cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set core_max $core_outside
set core_min $core_outside
set reg_max $reg_outside
set reg_min $reg_outside

# Release 2.1's flow (PDCCH_PORT_REFERENCE_BY_CORNER) times several corners in one session. It then takes the
# register that sign-off takes at the slow corner as the maximum delays' reference and the fast corner's as the
# minimum delays', where at_mean_arrival would take one register for both.
proc reference_at_corner {clock side} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] < 2} {
        return [at_mean_arrival $clock]
    }
    set corners [lsort -real -stride 2 -index 1 $means]
    set corner [expr {$side eq "max" ? [lindex $corners end-1] : [lindex $corners 0]}]
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin times} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "reference_at_corner: $name reaches no register upright at $corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
    puts "port budgets: $name $side delays against $label, nearest the mean at $corner"
    return [list -clock $name -reference_pin $pin]
}
if {[info exists ::env(PDCCH_PORT_REFERENCE_BY_CORNER)] && $::env(PDCCH_PORT_REFERENCE_BY_CORNER)} {
    set core_max [reference_at_corner core_clk max]
    set core_min [reference_at_corner core_clk min]
    set reg_max [reference_at_corner reg_clk max]
    set reg_min [reference_at_corner reg_clk min]
}

# West, FFT buffer
set west_inputs [get_ports {fft_valid fft_data[*] fft_index[*]}]
set west_outputs [get_ports fft_ready]
set_input_delay {*}$core_max -max [expr {0.65 * $core_period}] $west_inputs
set_input_delay {*}$core_min -min 0 $west_inputs
set_output_delay {*}$core_max -max [expr {0.65 * $core_period}] $west_outputs
set_output_delay {*}$core_min -min 0 $west_outputs

# East, polar decoder
set east_inputs [get_ports dec_ready]
set east_outputs [get_ports {dec_valid dec_data[*] dec_tag[*]}]
set_input_delay {*}$core_max -max [expr {0.45 * $core_period}] $east_inputs
set_input_delay {*}$core_min -min 0 $east_inputs
set_output_delay {*}$core_max -max [expr {0.45 * $core_period}] $east_outputs
set_output_delay {*}$core_min -min 0 $east_outputs

# North, register port
set north_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set north_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_max -max [expr {0.40 * $reg_period}] $north_inputs
set_input_delay {*}$reg_min -min 0 $north_inputs
set_output_delay {*}$reg_max -max [expr {0.40 * $reg_period}] $north_outputs
set_output_delay {*}$reg_min -min 0 $north_outputs

# Scan ports
# Chain 0 ends on the reg_clk flops, so scan_out[0] is timed against reg_clk and the others against core_clk
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set reg_scan_output [get_ports {scan_out[0]}]
set_input_delay {*}$core_max -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_min -min 0 $scan_inputs
set_output_delay {*}$core_max -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$core_min -min 0 $scan_outputs
set_output_delay {*}$reg_max -max [expr {0.40 * $reg_period}] $reg_scan_output
set_output_delay {*}$reg_min -min 0 $reg_scan_output

# Register crossing
# The bridge's request passes a sync_2ff, and the address and write data are held while it does, so these paths
# only need to settle within a core period; bound them instead of timing them as synchronous
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The core's acknowledge passes a sync_2ff, and the read data is held while it does, so these paths are bounded
# by a core period in the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks, and the bound above still limits these paths
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold has no meaning in the other direction either, and the bound above still limits it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
# Both resets are asynchronous inputs that only feed their reset_sync first stage, so they are bounded, not budgeted
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Hold against an asynchronous input is meaningless, and the synchronizer resolves a late edge one cycle later
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
