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
}
