# Wire comparison of two databases

# Read the databases DB_A and DB_B
set_thread_count 4
set db_a [odb::dbDatabase_create]
odb::read_db $db_a $::env(DB_A)
set db_b [odb::dbDatabase_create]
odb::read_db $db_b $::env(DB_B)
set block_a [[$db_a getChip] getBlock]
set block_b [[$db_b getChip] getBlock]

# Read the changed nets, one a line in CHANGED_NETS
set channel [open $::env(CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
}
close $channel

# A wire's raw encoding, opcodes and data
proc raw {wire} {
    if {$wire eq "NULL"} {
        return NULL
    }
    set codes {}
    set n [$wire length]
    for {set i 0} {$i < $n} {incr i} {
        lappend codes [$wire getOpcode $i] [$wire getData $i]
    }
    return $codes
}

# Compare every net's wire by its raw encoding, net by net
set same 0
set differ {}
set missing {}
set with_wire 0
foreach net [$block_a getNets] {
    set name [$net getName]
    set other [$block_b findNet $name]
    if {$other eq "NULL"} {
        lappend missing $name
        continue
    }
    set a [raw [$net getWire]]
    set b [raw [$other getWire]]
    if {$a ne "NULL"} {
        incr with_wire
    }
    if {$a eq $b} {
        incr same
    } else {
        lappend differ $name
    }
}
set unexpected [lmap name $differ {expr {[dict exists $changed $name] ? [continue] : $name}}]
puts "compare_wires: nets compared: $same identical raw encodings ($with_wire with a wire in A),\
    [llength $differ] differ: $differ; [llength $missing] missing in B"
puts "compare_wires: differing nets other than the changed ones: [llength $unexpected] [lrange $unexpected 0 9]"
puts "compare_wires: net counts [llength [$block_a getNets]] and [llength [$block_b getNets]]"
