# Checks that every crossing bound in the given SDC files is one period of the faster clock
# Usage: tclsh crossing_bounds.tcl FILE.sdc ...

set stubs [file join [file dirname [file normalize [info script]]] sdc_stubs.tcl]
set failures 0

proc clocks_of {objects} {
    set names {}
    foreach object $objects {
        if {[lindex $object 0] ne "clock"} {
            return {}
        }
        lappend names [lindex $object 1]
    }
    return $names
}

if {![llength $argv]} {
    puts "FAIL crossing bounds: no SDC files given"
    exit 1
}

foreach sdc $argv {
    set name [file tail $sdc]
    if {![file readable $sdc]} {
        puts "$name: cannot read $sdc"
        incr failures
        continue
    }

    # Each file in a fresh interpreter, since the modes set the same globals
    set reader [interp create]
    if {[catch {
        $reader eval [list source $stubs]
        $reader eval [list source [file normalize $sdc]]
    } message]} {
        puts "$name: stopped, $message"
        incr failures
        interp delete $reader
        continue
    }
    set periods [$reader eval {set ::clock_periods}]
    set delays [$reader eval {set ::max_delays}]
    interp delete $reader

    set crossings 0
    set wrong 0
    foreach delay $delays {
        if {![dict exists $delay -from] || ![dict exists $delay -to]} continue
        set launches [clocks_of [dict get $delay -from]]
        set captures [clocks_of [dict get $delay -to]]
        set bound [dict get $delay bound]
        foreach launch $launches {
            foreach capture $captures {
                if {$launch eq $capture} continue
                incr crossings
                set faster [expr {min([dict get $periods $launch], [dict get $periods $capture])}]
                if {![dict exists $delay -ignore_clock_latency]} {
                    puts "$name: $launch -> $capture bound $bound has no -ignore_clock_latency"
                    incr wrong
                } elseif {abs($bound - $faster) > 1e-6} {
                    puts "$name: $launch -> $capture bound $bound, faster clock period $faster"
                    incr wrong
                }
            }
        }
    }

    # A file with no crossing at all means the reading went wrong
    if {!$crossings} {
        puts "$name: no clock-to-clock set_max_delay found"
        incr failures
        continue
    }
    puts "$name: $crossings crossings, [expr {$crossings - $wrong}] at the faster period"
    if {$wrong} {
        incr failures
    }
}

if {$failures} {
    puts "FAIL crossing bounds: $failures of [llength $argv] files"
    exit 1
}
puts "PASS crossing bounds: [llength $argv] files"
