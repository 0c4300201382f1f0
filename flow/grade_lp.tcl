# Speed grade 1228.8 MHz with clock gating

# Clock, kit and margins of the speed grade
source flow/grade_1228.tcl

# Build folder
set build_dir build/pdcch_lp
set report_dir $build_dir/reports
set synth_dir $build_dir/synth
set synth_netlist $synth_dir/$design.v

# Each SRAM's clock gate stands in for the speed grade's SRAM clock buffer. It joins the tree beside the gate of
# the SRAM's read register at the channel mouth, and its output drives the macro's clock pin alone.
set macro_clock_gates 1

# Every clock gate is sized up before the tree, since each drives the root wire of a tree of its own. An SRAM's
# gate drives the macro's clock pin down its channel: ICGx4 gave 62.8 ps at SS there after the tree.
set clock_gate_master ICGx4_ASAP7_75t_L
set macro_gate_master ICGx8DC_ASAP7_75t_L
