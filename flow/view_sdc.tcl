source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_OUT)
set source_sdc [expr {$mode eq "func" ? $::env(PNR_SDC) : $::env(PNR_SHIFT_SDC)}]
set mode_sdc [file normalize $source_sdc]

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $views/${top}_$corner.spef

# constraints of the routed tree, so that each port budget names its reference register
set ::clock_tree_built 1
read_sdc $mode_sdc

# The chip reads the constraints without the sign-off command's procedures, so their source is left out.
# Any other source that does not name a file beside the constraints stops the script.
proc flatten {path} {
    set input [open $path]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ((?:\.\. )*)([^\]\s]+)\]\s*$} $line -> up name]} {
            append text "# from $name\n" [flatten [file join [file dirname $path] {*}$up $name]]
        } elseif {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            continue
        } elseif {[regexp {(^|[;\[])\s*source\s} $line]} {
            error "$path: cannot follow \"[string trim $line]\""
        } else {
            append text $line "\n"
        }
    }
    return $text
}

# early and late arrival that a clock's rising edge gives a pin, rising or, behind an inverter, falling
proc clock_arrival {clock pin {transition r}} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\)\[^\n\]* $transition (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    list [expr {$early - $rise}] [expr {$late - $rise}]
}

# The timer credits an output path with the spread of early and late arrival on the clock path that its
# register shares with the reference register. The part that every register shares runs from the clock's
# port through single buffers to the first branch, and its spread is written into the output delays.
proc shared_clock_credit {clock} {
    set block [ord::get_db_block]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set pin ""
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
            break
        }
        set next [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]
        if {![sta::is_clock [lindex [get_pins $next] 0]]} {
            break
        }
        set pin $next
        set net [[lindex $outputs 0] getNet]
    }
    if {$pin eq ""} {
        return [list $clock 0.0]
    }
    if {[catch {clock_arrival $clock [get_pins $pin]} arrival]} {
        set arrival [clock_arrival $clock [get_pins $pin] f]
    }
    lassign $arrival early late
    list $pin [expr {$late - $early}]
}

# Each port budget counts from the clock arrival at a reference register. The timer takes it late for an
# input's -max and an output's -min, and early for the other two, and adds it to an input delay and takes it
# from an output delay. Those sums are written as numbers of this corner, with the clocks propagated.
set references {}
set text ""
foreach line [split [string trimright [flatten $mode_sdc] \n] \n] {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set reference [dict create {*}[set ::$name]]
        if {![dict exists $reference -reference_pin]} {
            error "$name names no reference register of $clock"
        }
        set pin [dict get $reference -reference_pin]
        lassign [clock_arrival $clock $pin] early late
        lassign [shared_clock_credit $clock] shared credit
        dict set references $name [list $clock $early $late $credit]
        if {[dict size $references] == 1} {
            append text "set_propagated_clock \[all_clocks\]\n"
        }
        append text [format "# At %s, %s reaches the reference register %s\n" $corner $clock [get_full_name $pin]]
        append text [format "# %.4f ns early and %.4f ns late. The delays against %s below include that arrival, so they\n" \
            $early $late $clock]
        append text [format "# hold at this corner only. The output delays also give back the %.4f ns of pessimism on the\n" \
            $credit]
        append text "# clock path up to $shared, which every register shares with the reference.\n"
    } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} \
                   $line -> indent command name side value rest]} {
        lassign [dict get $references $name] clock early late credit
        if {$command eq "set_input_delay"} {
            set arrival [expr {$side eq "max" ? $late : $early}]
        } elseif {$side eq "max"} {
            set arrival [expr {-$early - $credit}]
        } else {
            set arrival [expr {-$late + $credit}]
        }
        set delay [expr {[uplevel #0 [list expr $value]] + $arrival}]
        append text [format "%s%s -clock %s -%s %.4f %s\n" $indent $command $clock $side $delay $rest]
    } else {
        while {[regexp {\[mean_clock_arrival\s+(\w+)\]} $line -> clock]} {
            regsub {\[mean_clock_arrival\s+\w+\]} $line [format %.4f [mean_clock_arrival $clock]] line
        }
        append text $line "\n"
    }
}
foreach line [split $text \n] {
    if {![string match #* [string trim $line]]
        && [regexp {(^|[\s;\[])(source|at_mean_arrival|mean_clock_arrival|-reference_pin|clock_tree_built)\M} $line -> - word]} {
        error "$word is left in the constraints of $mode at $corner: $line"
    }
}

set output [open $views/${top}_${mode}_$corner.sdc w]
puts -nonewline $output "# written by flow/view_sdc.tcl from $source_sdc\n\n$text"
close $output
