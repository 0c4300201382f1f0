# pdcch LEF abstract

source flow/views.tcl
source flow/views_inputs.tcl
set database [views_input VIEWS_DB]
set views_dir [views_setting VIEWS_DIR]
file mkdir $views_dir
puts "abstract_lef: $database"

read_db $database
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "abstract_lef: $views_dir/$design.lef"
