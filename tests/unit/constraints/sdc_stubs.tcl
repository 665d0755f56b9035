# SDC commands for tclsh, recording clocks and max delays and nothing else

set ::clock_periods [dict create]
set ::max_delays {}
set ::signoff_sdc /opt/signoff/sdc.tcl

# Anything not stubbed below stops the check, so a new command in the
# constraints is never passed over.
proc unknown {args} {
    error "no stub for SDC command: [lindex $args 0]"
}

# The sign-off procs need a live timer, so the file is replaced by stubs of
# the two procs it gives. Before the clock tree both give the bare clock.
rename source tcl_source
proc source {path} {
    if {[file normalize $path] eq $::signoff_sdc} {
        return
    }
    uplevel #0 [list tcl_source $path]
}

proc known_clock {name} {
    if {![dict exists $::clock_periods $name]} {
        error "clock $name is used before create_clock"
    }
    return $name
}

proc at_mean_arrival {clock} {
    return [list -clock [known_clock $clock]]
}

proc mean_clock_arrival {clock {corner ""}} {
    known_clock $clock
    return 0.0
}

# Option parsing
# Returns a dict of the options given and the positional arguments under
# the key "objects", and refuses any option not listed.
proc parse_options {command arguments flags valued} {
    set parsed [dict create objects {}]
    for {set k 0} {$k < [llength $arguments]} {incr k} {
        set word [lindex $arguments $k]
        if {$word in $flags} {
            dict set parsed $word 1
        } elseif {$word in $valued} {
            incr k
            if {$k >= [llength $arguments]} {
                error "$command: $word has no value"
            }
            dict set parsed $word [lindex $arguments $k]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            error "$command: option $word is not understood"
        } else {
            dict lappend parsed objects $word
        }
    }
    return $parsed
}

# Object queries
proc get_clocks {args} {
    set parsed [parse_options get_clocks $args {-quiet} {}]
    set found {}
    foreach pattern [concat {*}[dict get $parsed objects]] {
        set matched [lsearch -all -inline -glob [dict keys $::clock_periods] $pattern]
        if {![llength $matched]} {
            error "get_clocks: no clock matches $pattern"
        }
        foreach name $matched {
            lappend found [list clock $name]
        }
    }
    return $found
}

proc design_objects {kind arguments} {
    set parsed [parse_options get_$kind $arguments {-quiet -hierarchical} {-of_objects -filter}]
    set found {}
    foreach pattern [concat {*}[dict get $parsed objects]] {
        lappend found [list $kind $pattern]
    }
    if {[dict exists $parsed -of_objects]} {
        lappend found [list $kind [dict get $parsed -of_objects]]
    }
    return $found
}

proc get_ports {args} { design_objects port $args }
proc get_pins {args} { design_objects pin $args }
proc get_cells {args} { design_objects cell $args }
proc get_nets {args} { design_objects net $args }
proc get_lib_cells {args} { design_objects lib_cell $args }
proc all_inputs {args} { return [list [list port all_inputs]] }
proc all_outputs {args} { return [list [list port all_outputs]] }

# Recorded commands
proc create_clock {args} {
    set parsed [parse_options create_clock $args {-add} {-name -period -waveform}]
    if {![dict exists $parsed -name] || ![dict exists $parsed -period]} {
        error "create_clock: needs -name and -period"
    }
    set period [dict get $parsed -period]
    if {![string is double -strict $period] || $period <= 0} {
        error "create_clock: period $period is not a positive number"
    }
    dict set ::clock_periods [dict get $parsed -name] $period
}

proc set_max_delay {args} {
    set parsed [parse_options set_max_delay $args {-ignore_clock_latency -rise -fall} {-from -to -through}]
    set objects [dict get $parsed objects]
    if {[llength $objects] != 1 || ![string is double -strict [lindex $objects 0]]} {
        error "set_max_delay: expects one numeric bound, got $objects"
    }
    dict set parsed bound [lindex $objects 0]
    lappend ::max_delays $parsed
}

# Commands that cannot change a crossing bound
proc set_false_path {args} {
    parse_options set_false_path $args {-setup -hold -rise -fall} {-from -to -through}
}

proc set_clock_uncertainty {args} {
    parse_options set_clock_uncertainty $args {-setup -hold} {-from -to}
}

proc set_clock_groups {args} {
    parse_options set_clock_groups $args {-physically_exclusive -logically_exclusive -asynchronous} {-group -name}
}

proc set_timing_derate {args} {
    parse_options set_timing_derate $args {-early -late -cell_delay -net_delay} {}
}

proc set_driving_cell {args} {
    parse_options set_driving_cell $args {} {-lib_cell -pin}
}

proc set_load {args} {
    parse_options set_load $args {} {}
}

proc set_input_delay {args} {
    parse_options set_input_delay $args {-max -min -add_delay -clock_fall} {-clock -reference_pin}
}

proc set_output_delay {args} {
    parse_options set_output_delay $args {-max -min -add_delay -clock_fall} {-clock -reference_pin}
}

proc set_case_analysis {args} {
    parse_options set_case_analysis $args {} {}
}
