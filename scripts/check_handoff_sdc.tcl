# exit 1 when the hand-off constraints of one mode and corner name an object that the hand-off netlist and
# parasitics lack, leave an endpoint unconstrained, or time the views away from the flow's final slack

set scene $::env(CHECK_SCENE)
set faults 0
proc fault {text} {
    global faults
    puts "check_handoff_sdc: $text"
    incr faults
}

# the report of one command; an error still stops the check
proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "[lindex $args 0]: $result"
    }
    return $text
}

# Every warning while the views are read counts, an unmatched name above all.
proc read_quietly {args} {
    foreach line [split [captured {*}$args] \n] {
        if {[regexp {^\s*(Warning|Error)} $line]} {
            fault "[lindex $args 0] [lindex $args end]: $line"
        }
    }
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_quietly read_verilog $::env(CHECK_NETLIST)
read_quietly link_design $::env(CHECK_TOP)
read_quietly read_spef $::env(CHECK_SPEF)
read_quietly read_sdc $::env(CHECK_SDC)

# unconstrained endpoints, ports without a budget, unclocked registers, loops
set text [captured check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    -no_input_delay -no_output_delay]
set async_inputs [expr {[info exists ::env(CHECK_ASYNC_INPUTS)] ? $::env(CHECK_ASYNC_INPUTS) : ""}]
set heading ""
set listed {}
foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        dict set listed $heading {}
        continue
    }
    set name [string trim $line]
    if {$name ne "" && !([string match "*missing set_input_delay*" $heading] && $name in $async_inputs)} {
        dict lappend listed $heading $name
    }
}
dict for {heading names} $listed {
    if {[llength $names] || ![string match "*missing set_input_delay*" $heading]} {
        fault "check_setup: $heading [lrange $names 0 4]"
    }
}

# worst slack against the flow's own figure of the scene, where it has one
set setup [worst_slack -max]
set hold [worst_slack -min]
set compared ""
if {$scene ne ""} {
    set tolerance $::env(CHECK_TOLERANCE)
    set input [open $::env(CHECK_FIGURES)]
    set rows [split [string trim [read $input]] \n]
    close $input
    if {[lindex $rows 0] ne "scene,setup_ns,hold_ns"} {
        error "$::env(CHECK_FIGURES): unexpected header [lindex $rows 0]"
    }
    set found 0
    foreach row [lrange $rows 1 end] {
        lassign [split $row ,] name flow_setup flow_hold
        if {$name ne $scene} {
            continue
        }
        set found 1
        foreach kind {setup hold} {
            set measured [set $kind]
            set figure [set flow_$kind]
            if {!([string is double -strict $figure] && abs($measured - $figure) <= $tolerance)} {
                fault [format "%s worst %s %.4f ns, the flow's final figure %s ns, more than %s ns apart" \
                    $scene $kind $measured $figure $tolerance]
            }
        }
        set compared [format " against the flow's %.4f and %.4f ns" $flow_setup $flow_hold]
    }
    if {!$found} {
        error "$::env(CHECK_FIGURES) has no row $scene"
    }
}

puts [format "check_handoff_sdc: %s worst setup %.4f ns, hold %.4f ns%s, %d faults" \
    [file tail $::env(CHECK_SDC)] $setup $hold $compared $faults]
if {$faults} {
    exit 1
}
