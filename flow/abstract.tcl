# pdcch Liberty view

# Check the corner and the inputs
source flow/views.tcl
source flow/views_inputs.tcl
set corner [views_setting CORNER]
if {$corner ni {SS TT FF}} {
    error "abstract: CORNER is $corner, not SS, TT or FF"
}
set database [views_input VIEWS_DB]
set spef [views_input VIEWS_SPEF]
set rc_tcl [views_input VIEWS_RC]
set views_dir [views_setting VIEWS_DIR]
set work_dir [views_setting VIEWS_WORK]
file mkdir $views_dir $work_dir
puts "abstract: $corner from $database, $spef, RC $rc_tcl, $thread_count threads"

# Load one corner only, since with several corners loaded every view gets the slow corner's clock-to-output
read_views $corner
read_db $database
read_spef $spef
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer

# Read the functional constraints without the port drivers, which write_timing_model would add to every arc
set ::clock_tree_built 1
set channel [open constraints/pdcch_func.sdc]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$drivers == 0} {
    error "abstract: constraints/pdcch_func.sdc has no set_driving_cell line to take out"
}
set model_sdc $work_dir/pdcch_func_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel "# Functional constraints for the Liberty view, without set_driving_cell"
puts -nonewline $channel $text
close $channel
read_constraints $model_sdc

# Write the Liberty view of this corner
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "abstract: $lib_file"
