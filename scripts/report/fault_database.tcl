# Faulty database for the layout report checks

# Read the database to damage
set database $::env(DATABASE)
set output $::env(OUTPUT)
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# Collect the standard cells
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
}

# Remove every fourth one
set removed 0
set kept {}
set index 0
foreach inst $cells {
    if {$index % 4 == 3} {
        odb::dbInst_destroy $inst
        incr removed
    } else {
        lappend kept $inst
    }
    incr index
}

# Swap half of the rest to SLVT, and five inverters to a banned drive
set swapped 0
set banned 0
set index 0
foreach inst $kept {
    set name [[$inst getMaster] getName]
    if {$banned < 5 && [regexp {^INVx1_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        $inst swapMaster [$db findMaster INVxp33_ASAP7_75t_$flavour]
        incr banned
    } elseif {$index % 2 == 0 && [regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
    incr index
}

# Write the damaged copy
write_db $output
puts "fault_database: $removed cells removed, $swapped swapped to SLVT, $banned to INVxp33, written to $output"
