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

# The west capture registers stay in the writer's tree, where the speed grade clocks them one level early
set clock_west_early 0

# Port budgets in the flow's sessions of two corners against sign-off's reference register at each corner
set ::env(PDCCH_PORT_REFERENCE_BY_CORNER) 1

# Every clock gate is sized up before the tree, since each drives the root wire of a tree of its own. An SRAM's
# gate drives the macro's clock pin down its channel: ICGx4 gave 62.8 ps at SS there after the tree.
set clock_gate_master ICGx4_ASAP7_75t_L
set macro_gate_master ICGx8DC_ASAP7_75t_L

# The west inputs' hold buffers are repaired to a margin of their own (repair_hold), since each costs them about
# two and a half times its FF delay in setup at SS
set west_hold_margin_ps 10
