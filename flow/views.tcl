# Timing views for OpenROAD

source flow/settings.tcl
# A report session beside another may take fewer threads
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# Silence the kit's known Liberty faults: timing groups on output pins, and RVT FF arcs that SS lacks
suppress_message STA 1212
suppress_message STA 1111
# A clock gate enable that read_constraints releases reports that its propagated 1 differs from the release
suppress_message STA 1521

# Read the Liberty of each corner, SS for setup and FF for hold
proc read_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::macro_lib
    }
}

# Read an SDC, and stop on any warning, so that a name that matches nothing is an error
proc read_constraints {file} {
    tee -variable ::sdc_messages [list read_sdc $file]
    foreach line [split $::sdc_messages \n] {
        if {[string match {*WARNING STA-*} $line]} {
            error "$file: $line"
        }
    }
    if {[info exists ::release_held_gates] && $::release_held_gates} {
        release_held_clock_gates
    }
}

# Release each clock gate's ENA or SE pin that the constraints hold at 1, as shift mode holds SE through scan_en.
# OpenSTA disables an ICG's CLK to GCLK arc with both edges while the falling-only arc's condition ENA + !ENA * SE
# is true, so no rising edge would reach the registers behind the gate and every session of that mode would leave
# them untimed, hold repair included; sign-off times them. As unknown (set_logic_dc), the pin leaves the arc
# enabled, which is the open gate's delay. The project's clock report releases the same pins. Releases 2.0 and 2.1
# set release_held_gates in their settings (flow/grade_1228.tcl) and flow/checks.tcl sets it for its own session;
# release 1.x's sessions leave the gates as they were when it was built, so that make rebuilds its databases.
proc release_held_clock_gates {} {
    set released 0
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
        foreach pin [get_pins -quiet -of_objects $gate -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
                set_logic_dc $pin
                incr released
            }
        }
    }
    if {$released} {
        puts "read_constraints: $released clock gate enable pins held at 1 timed as unknown, so that their gates pass rising edges"
    }
    return $released
}
