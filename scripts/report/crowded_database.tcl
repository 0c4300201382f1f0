# Crowded database for the utilization check on a fixed outline: every standard cell gets an unplaced copy, which
# doubles the cell area on the same core

set database $::env(DATABASE)
set output $::env(OUTPUT)
read_db $database
set block [ord::get_db_block]
set copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    odb::dbInst_create $block $master crowded_copy_$copies
    incr copies
}
write_db $output
puts "crowded_database: $copies copies of standard cells added, written to $output"
