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
