# Stand-alone SDC check

# Commands that the check accepts
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_hierarchy_separator
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
    set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense
    set_timing_derate set_units set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group
}
set query_commands {
    all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells get_lib_pins
    get_libs get_nets get_pins get_ports list
}
set object_token @objects

# Record a problem at the current line
proc problem {text} {
    lappend ::problems "line $::line_number: $text"
}

# Record an SDC command and check each of its values, which must be numbers, plain names or object queries
proc run_sdc {name args} {
    incr ::command_count($name)
    foreach word $args {
        if {[regexp {^-[A-Za-z_]+$} $word]} {
            continue
        }
        if {[catch {llength $word}]} {
            problem "$name: value '$word' is not a Tcl list"
            continue
        }
        foreach value $word {
            if {$value eq $::object_token || [string is double -strict $value]
                || [regexp {^[A-Za-z_][A-Za-z0-9_.]*$} $value]} {
                continue
            }
            problem "$name: value '$value' is neither a number, a name nor an object query"
        }
    }
    return ""
}

# Stand in for an object query
proc run_query {name args} {
    if {$name eq "list"} {
        return $args
    }
    return $::object_token
}

# Build an interpreter without commands or variables, then give it the SDC commands and queries. A sourced file,
# a Tcl variable or an expression then fails there instead of being resolved.
proc sdc_interpreter {} {
    set child [interp create]
    $child eval {
        foreach name [info globals] {
            unset $name
        }
    }
    foreach name [$child eval {info commands}] {
        $child hide $name
    }
    foreach name $::sdc_commands {
        interp alias $child $name {} run_sdc $name
    }
    foreach name $::query_commands {
        if {$name ni $::sdc_commands} {
            interp alias $child $name {} run_query $name
        }
    }
    return $child
}

# Name the cause of an error that a command raised
proc explain {message} {
    if {[regexp {^can't read "([^"]+)"} $message -> variable]} {
        return "Tcl variable \$$variable is not resolved"
    }
    if {[regexp {^invalid command name "([^"]+)"} $message -> command]} {
        switch -- $command {
            source {
                return "sources another file"
            }
            expr {
                return "expression \[expr ...\] is not resolved"
            }
            default {
                return "$command is neither an SDC command nor an object query"
            }
        }
    }
    return $message
}

# Check one file
proc check_file {path} {
    set ::problems {}
    array unset ::command_count
    set ::line_number 0
    if {![file isfile $path] || ![file readable $path]} {
        set ::problems [list "file not found or not readable"]
        return 0
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set child [sdc_interpreter]
    set buffer ""
    set start 0
    set number 0
    foreach text $lines {
        incr number
        if {$buffer eq ""} {
            if {[regexp {^\s*(#.*)?$} $text]} {
                continue
            }
            set start $number
        }
        append buffer $text \n
        # Read on while the line ends in a backslash or the command is open
        if {[regexp {(^|[^\\])(\\\\)*\\$} $text] || ![info complete $buffer]} {
            continue
        }
        set ::line_number $start
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)(\s|;|$)} $buffer -> name]} {
            problem "command does not begin with a plain name: [string range [string trim $buffer] 0 60]"
        } elseif {$name eq "source"} {
            problem "sources another file: [string trim $buffer]"
        } elseif {$name ni $::sdc_commands} {
            problem "$name is not an SDC command"
        } elseif {[catch {$child eval $buffer} message]} {
            problem [explain $message]
        }
        $child invokehidden unset -nocomplain ::errorInfo ::errorCode
        set buffer ""
    }
    interp delete $child
    if {$buffer ne ""} {
        set ::line_number $start
        problem "command is not complete at the end of the file"
    }
    if {![info exists ::command_count(create_clock)]} {
        set ::line_number $number
        problem "no create_clock in the file"
    }
    return [expr {[llength $::problems] == 0}]
}

# Check every file given
if {$argc == 0} {
    puts "FAIL check_sdc: no file given"
    exit 1
}
set failed 0
foreach path $argv {
    puts "check_sdc: $path"
    if {[check_file $path]} {
        set commands 0
        foreach name [array names command_count] {
            incr commands $command_count($name)
        }
        puts "PASS check_sdc: $path, $commands commands, $command_count(create_clock) clocks,\
            nothing sourced, no variable or expression"
    } else {
        foreach text $problems {
            puts "  $text"
        }
        set count [llength $problems]
        puts "FAIL check_sdc: $path, $count [expr {$count == 1 ? "problem" : "problems"}]"
        set failed 1
    }
}
exit $failed
