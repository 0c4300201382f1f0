# pdcch final database

# Check the inputs and make the output folders
source flow/views.tcl
source flow/port_references.tcl
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
foreach {name path} [list FINAL_INPUT [setting FINAL_INPUT $build_dir/repaired.odb] \
                         DONT_USE [setting DONT_USE $dont_use_file] \
                         RC_TCL [setting RC_TCL $rc_tcl] \
                         RCX_RULES [setting RCX_RULES $rcx_rules]] {
    if {![file isfile $path]} {
        error "final: $name file $path not found"
    }
    set input($name) $path
}
set final_dir [setting FINAL_DIR $build_dir/final]
set report_dir [setting FINAL_REPORT_DIR $report_dir]
file mkdir $final_dir $report_dir
# Read another dont-use list in place of the flow's
if {$input(DONT_USE) ne $dont_use_file} {
    set dont_use {}
    set channel [open $input(DONT_USE)]
    foreach line [split [read $channel] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} {
            lappend dont_use $line
        }
    }
    close $channel
}
puts "final: $input(FINAL_INPUT) to $final_dir, [llength $dont_use] banned cells, RC $input(RC_TCL), rules $input(RCX_RULES)"

# Read the routed database with the functional constraints
read_views {SS FF}
read_db $input(FINAL_INPUT)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/pdcch_func.sdc
source $input(RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Fill every gap in the rows, around the taps, with each flavour's fill beside its own cells
set filler_masters {}
foreach flavour $flavours {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_masters
check_placement
global_connect

# Write the database, DEF, netlist and constraints; the GDS is streamed from this DEF
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# Check that the rows are full: the standard cells' width in each row equals the row's
set row_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set filled [dict create]
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict incr filled [$box yMin] [$master getWidth]
    if {[string match FILLER* [$master getName]]} {
        incr fill
    }
}
set short_rows 0
dict for {y width} $row_width {
    if {![dict exists $filled $y] || [dict get $filled $y] != $width} {
        incr short_rows
    }
}
puts "final: $fill fill cells, [dict size $row_width] rows, $short_rows of them not full"
if {$short_rows} {
    error "$short_rows rows are not full"
}

# Extract parasitics from the routed wires and write them for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $input(RCX_RULES)
write_spef $final_dir/$design.spef
foreach corner {SS FF} {
    read_spef -corner $corner $final_dir/$design.spef
}
reread_port_references constraints/pdcch_func.sdc
tee -file $report_dir/final_timing.txt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/final_timing.txt {report_worst_slack -min -digits 1}

# Draw the routed block without the supply mesh
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/routed.png
