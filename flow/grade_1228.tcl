# Speed grade 1228.8 MHz

# Build folder
set build_dir build/pdcch_1228
set report_dir $build_dir/reports
set synth_dir $build_dir/synth
set synth_netlist $synth_dir/$design.v

# Updated kit, written by make kit
set dont_use_file build/kit/dont_use.txt
set rc_tcl build/kit/setRC.tcl
set rcx_rules build/kit/rcx_patterns.rules

# Clock and crossing bound of the functional constraints
set ::env(PDCCH_CORE_PERIOD_PS) 813.8
set ::env(PDCCH_CROSSING_BOUND_PS) 800

# Every session releases the clock gates' enables that a mode holds at 1, so that shift-mode hold repair times the
# registers behind the gates (read_constraints in flow/views.tcl)
set ::release_held_gates 1

# Register clock pins over 60 ps at SS after the tree get a buffer of their own
set register_clock_slew_target_ps 60

# Drive the SRAMs' clock buffers one level higher than release 1.x. Run r20's tree clocked the SRAMs about 25 ps
# after their input registers at FF, and their inputs' 50 ps hold could not be met after routing.
set macro_clock_levels 2
