# pdcch scan shift mode

# Clocks
# Both clocks run at 100 MHz in phase from the tester, so the register clock's flops at the tail of a chain are timed with the core's
set shift_period 10000.0
create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports core_clk]
create_clock -name reg_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds the enable high, so only the scan inputs of the flops and the chain paths are timed
set_case_analysis 1 [get_ports scan_en]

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

set port_share 0.40

# West, east and scan ports
set core_inputs [get_ports {fft_valid fft_data[*] fft_index[*] dec_ready scan_en scan_in[*]}]
set core_outputs [get_ports {fft_ready dec_valid dec_data[*] dec_tag[*] scan_out[*]}]
set_input_delay {*}$core_max -max [expr {$port_share * $shift_period}] $core_inputs
set_input_delay {*}$core_min -min 0 $core_inputs
set_output_delay {*}$core_max -max [expr {$port_share * $shift_period}] $core_outputs
set_output_delay {*}$core_min -min 0 $core_outputs

# North, register port
set north_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set north_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_max -max [expr {$port_share * $shift_period}] $north_inputs
set_input_delay {*}$reg_min -min 0 $north_inputs
set_output_delay {*}$reg_max -max [expr {$port_share * $shift_period}] $north_outputs
set_output_delay {*}$reg_min -min 0 $north_outputs

# Resets
# Both resets are asynchronous inputs that only feed their reset_sync first stage, so they are bounded, not budgeted
set crossing_bound 900
if {[info exists ::env(PDCCH_CROSSING_BOUND_PS)]} {
    set crossing_bound $::env(PDCCH_CROSSING_BOUND_PS)
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Hold against an asynchronous input is meaningless, and the synchronizer resolves a late edge one cycle later
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
