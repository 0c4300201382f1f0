# Port references of release 2.1 after the parasitics
#
# Release 2.1's constraints (PDCCH_PORT_REFERENCE_BY_CORNER) choose each corner's port reference register, the one
# nearest the mean clock arrival, when they are read. Read before a session's parasitics, they chose it on clock
# arrivals without wires: on run r24's final database the fast corner's reference arrived 42 ps before the mean
# that sign-off takes, so the flow read the west inputs' hold at FF 5.9 ps worse than sign-off and its repairs
# added hold buffers that cost those inputs their setup at SS (sign-off: -9.2 ps). Each session of release 2.1
# therefore reads its constraints again once its parasitics are in place. Without the variable this does nothing,
# so releases 1.x and 2.0 are timed as before.
proc reread_port_references {sdc} {
    if {![info exists ::env(PDCCH_PORT_REFERENCE_BY_CORNER)] || !$::env(PDCCH_PORT_REFERENCE_BY_CORNER)} {
        return
    }
    read_constraints $sdc
}

# Nets from the west input ports through their buffers to the capture registers
proc west_input_nets {} {
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        if {![string match fft_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            lappend names [$net getName]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [get_nets $names]
}

# Repair hold, with the west inputs to a margin of their own where the grade sets one. Release 2.1 clocks the west
# capture registers behind two gates, about 37 ps after the fast corner's port reference, so each input needs about
# 50 ps of delay at FF, and an RVT hold buffer costs two and a half times its FF delay in setup at SS. Repaired to
# the common 15 ps, the inputs ended up to 42 ps short of setup at SS after the tree. The other endpoints are
# repaired first with those nets held, then the west inputs alone.
proc repair_hold {margin_ps buffer_percent} {
    if {![info exists ::west_hold_margin_ps]} {
        repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $buffer_percent
        return
    }
    set nets [west_input_nets]
    set_dont_touch $nets
    repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $buffer_percent
    unset_dont_touch $nets

    # Delay the west inputs with SLVT buffers alone: their delay grows 1.8 times from FF to SS against 2.2 times
    # for RVT, and comes in steps of 10 ps at FF instead of 13
    set west_hold_buffer BUFx2_ASAP7_75t_SL
    set_dont_use [get_lib_cells */BUF*]
    unset_dont_use [get_lib_cells */$west_hold_buffer]
    puts "repair_hold: [llength $nets] west input nets, repaired to $::west_hold_margin_ps ps with $west_hold_buffer"
    repair_timing -hold -hold_margin $::west_hold_margin_ps -max_buffer_percent $buffer_percent
    unset_dont_use [get_lib_cells */BUF*]
    set_dont_use $::dont_use
}
