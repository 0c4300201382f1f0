# pdcch hand-off constraints

source flow/views.tcl
source flow/views_inputs.tcl
set mode [views_setting MODE]
set source_sdc constraints/pdcch_$mode.sdc
if {![file isfile $source_sdc]} {
    error "views_sdc: no constraints for mode $mode"
}
set database [views_input VIEWS_DB]
set spef [views_input VIEWS_SPEF]
set rc_tcl [views_input VIEWS_RC]
set views_dir [views_setting VIEWS_DIR]
set work_dir [views_setting VIEWS_WORK]
file mkdir $views_dir $work_dir
set corners {SS TT FF}
puts "views_sdc: $source_sdc on $database, $spef at [join $corners {, }], RC $rc_tcl, $thread_count threads"

# Load the parasitics ahead of the constraints, because the port budgets take their reference register from
# the extracted clock arrivals, the one nearest the mean at every corner
read_views $corners
read_db $database
foreach corner $corners {
    read_spef -corner $corner $spef
}
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints $source_sdc

# Write the constraints as read, with every value resolved, under a title and the units that they assume
set written $work_dir/${design}_$mode.written.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set body [read $channel]
close $channel
set output $views_dir/${design}_$mode.sdc
set channel [open $output w]
puts $channel "# $design $mode mode constraints, from $source_sdc on [file tail $database] with the clock tree built"
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $body
close $channel
puts "views_sdc: $output"
