# Splice of the changed nets' wiring

# Check the settings: PREROUTE_DB, ROUTED_OPS from the scratch session, and SPLICE_DIR for the output
source [file join [file dirname [info script]] wire_ops.tcl]
set_thread_count 4
foreach name {PREROUTE_DB ROUTED_OPS SPLICE_DIR} {
    if {![info exists ::env($name)]} {
        error "splice: $name is not set"
    }
}
file mkdir $::env(SPLICE_DIR)
read_db $::env(PREROUTE_DB)
set block [ord::get_db_block]

# Encode each routed wire into the pre-route database
set channel [open $::env(ROUTED_OPS)]
set entries [split [string trim [read $channel]] \n]
close $channel
foreach entry $entries {
    lassign $entry name ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "splice: net $name not in the pre-route database"
    }
    set wire [encode_wire $net $ops]
    # The spliced wire must decode to the same operations
    if {[wire_ops $wire] ne $ops} {
        error "splice: net $name decodes differently after encoding"
    }
    puts "splice: net $name: [llength $ops] operations encoded"
}

# As the stage counts open nets
set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && ![$net isConnectedByAbutment] && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
puts "splice: [llength $entries] nets spliced, [llength $open_nets] open nets: [lrange $open_nets 0 9]"
# Write spliced.odb and spliced.def
write_db $::env(SPLICE_DIR)/spliced.odb
write_def $::env(SPLICE_DIR)/spliced.def
puts "splice: written"
