# pdcch hold repair in shift mode

source flow/views.tcl
source flow/port_references.tcl
read_views {SS FF}
read_db $build_dir/tree.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/pdcch_shift.sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
reread_port_references constraints/pdcch_shift.sdc

# Shift mode times the crossings between core_clk and reg_clk as synchronous, since both clocks shift in phase.
# The reg_clk delay line matches the trees at SS only, so these paths can miss hold at FF; the functional repair
# saw them only as bounded crossings.
puts "shift_hold: [sta::endpoint_violation_count min] hold endpoints failing before the repair"
repair_hold $hold_margin_ps $hold_buffer_percent
puts "shift_hold: [sta::endpoint_violation_count min] hold endpoints failing after the repair"

# The crossings into the synchronizers keep more hold margin, since the reg_clk delay line matches the trees at SS
# only: in run r05 the acknowledge's crossing ended at +5.5 ps at FF, the least of any path. A margin this large
# for every path instead strung shift-mode hold buffers onto functional paths and broke setup at SS (run r06), so
# the crossings get delay buffers one at a time. They are asynchronous in functional mode, where only a maximum
# delay bounds them.
set crossing_buffer BUFx2_ASAP7_75t_R
set crossing_buffers 0
set channel [open $synth_dir/synchronizers.txt]
foreach name [split [read $channel] \n] {
    if {$name eq "" || [string match #* $name]} continue
    set pin [get_pins -quiet [string map {\\ {}} $name]/D]
    if {[llength $pin] != 1} {
        error "shift_hold: synchronizer $name has no D pin"
    }
    for {set step 0} {$step < 8} {incr step} {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= $shift_hold_margin_ps} break
        insert_buffer -buffer_cell $crossing_buffer -load_pins $pin \
            -buffer_name shift_hold_$crossing_buffers -net_name shift_hold_net_$crossing_buffers
        incr crossing_buffers
        estimate_parasitics -placement
    }
    puts [format "shift_hold: %s hold slack %.1f ps" $name [get_property $pin slack_min]]
}
close $channel
puts "shift_hold: $crossing_buffers delay buffers before synchronizers"
detailed_placement
check_placement
global_connect

# Save the tree with both modes repaired
write_db $build_dir/cts.odb
write_sdc $build_dir/cts.sdc
