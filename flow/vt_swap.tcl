# pdcch setup repair by threshold-voltage swaps

# Read the routed database
source flow/views.tcl
source flow/port_references.tcl
read_views {SS FF}
set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "$build_dir/route.odb"}]
set output_db [expr {[info exists ::env(OUTPUT_DB)] ? $::env(OUTPUT_DB) : "$build_dir/swapped.odb"}]
set rules [expr {[info exists ::env(RULES)] ? $::env(RULES) : "$rcx_rules"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/vt_swap.txt"}]
foreach file [list $input_db $rules] {
    if {![file isfile $file]} {
        error "vt_swap: $file not found"
    }
}
read_db $input_db
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/pdcch_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Targets: setup at SS on extracted wires, with what the sign-off's 5% derates and uncertainty already include;
# hold at FF may not fall below the floor that the flow keeps for timing inside a parent
set setup_target_ps 5.0
set hold_floor_ps 8.0
set rounds 8
set paths_per_round 300

# Extract the routed wires as sign-off does: the kit's via resistance per cut, then the rules. Extraction rewrites
# the wires of every net (it merges each net's paths, and drops the router's patches and end extensions), so it
# runs in a session of its own that writes only the SPEF: runs r08 and r09 wrote the extracted session's
# database, and sign-off's routing check then found 33,004 violations (23,990 M2 minimum-area, 5,723 M3 corner
# spacing) and its DRC deck 26,138 V1 enclosures where the router had left none.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
file mkdir [file dirname $report]
set spef [file rootname $report].spef
if {[info exists ::env(VT_SWAP_EXTRACT)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    exit 0
}
file delete $spef
set ::env(VT_SWAP_EXTRACT) 1
exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
unset ::env(VT_SWAP_EXTRACT)
if {![file isfile $spef]} {
    error "vt_swap: the extraction session wrote no $spef"
}
# One read for each corner: read once with both corners loaded, run r09's hold at FF read 4.2 ps where FF alone
# read 7.6 ps
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
reread_port_references constraints/pdcch_func.sdc

# Report lines and timing queries
set lines {}
proc record {line} {
    lappend ::lines $line
    puts "vt_swap: $line"
}
proc worst {kind corner} {
    set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $ends] == 0} {
        return inf
    }
    return [get_property [lindex $ends 0] slack]
}
proc failing {kind corner limit} {
    return [llength [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit]]
}

# The SLVT twin of a logic cell, or "" for a cell that must not change
proc twin {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return ""
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
        return ""
    }
    # Sequential cells, clock gates, ties, taps and fill keep their flavour
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAP|FILL|DECAP)} $base]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set target ${base}_ASAP7_75t_SL
    if {$target in $::dont_use} {
        return ""
    }
    set twin_master [$::db findMaster $target]
    if {$twin_master eq "NULL"} {
        return ""
    }
    return $twin_master
}

# Time the database before the swaps
record "database $input_db"
record [format "before: setup WNS at SS %.1f ps, %d endpoints under %.1f ps; hold WNS at FF %.1f ps" \
    [worst max SS] [failing max SS $setup_target_ps] $setup_target_ps [worst min FF]]

# Swap the cells of the worst paths, round by round. The flavours of a cell share its footprint and pin shapes,
# so a swapped cell keeps every wire and the extracted parasitics stay valid.
set swapped [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner SS -group_path_count $paths_per_round \
        -endpoint_path_count 1 -slack_max $setup_target_ps -sort_by_slack]
    if {[llength $ends] == 0} {
        break
    }
    set count 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
            set master [twin $inst]
            if {$master eq ""} continue
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $master
            incr count
        }
    }
    record [format "round %d: %d paths under %.1f ps, %d cells swapped, setup WNS at SS now %.1f ps" \
        $round [llength $ends] $setup_target_ps $count [worst max SS]]
    if {$count == 0} {
        break
    }
}

# Take back the swaps on hold paths at FF that fell below the floor
set restored 0
foreach end [find_timing_paths -path_delay min -corner FF -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $hold_floor_ps] {
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] != 1} continue
        set name [get_full_name $cell]
        if {[dict exists $swapped $name]} {
            set inst [$block findInst $name]
            $inst swapMaster [$db findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr restored
        }
    }
}

# Report the result and write the database
record [format "after: %d cells on SLVT, %d swaps taken back for hold; setup WNS at SS %.1f ps, %d endpoints under %.1f ps, TNS %.1f ps; hold WNS at FF %.1f ps" \
    [dict size $swapped] $restored [worst max SS] [failing max SS $setup_target_ps] $setup_target_ps \
    [total_negative_slack -corner SS -max] [worst min FF]]
set channel [open $report w]
puts $channel [join $::lines \n]
foreach name [lsort [dict keys $swapped]] {
    puts $channel "swapped $name [dict get $swapped $name]"
}
close $channel
write_db $output_db
