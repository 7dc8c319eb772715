# A source of a file outside the repository (the sign-off command's SDC procedures) is kept as it is. Any other
# source that does not name a file beside the constraints stops the script, so that no constraint is lost.

lassign $argv sdc_file output_file
set repository [file normalize [file join [file dirname [info script]] ..]]

proc flatten {path} {
    global repository
    set input [open $path]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([^\]\s]+)\]\s*$} $line -> name]} {
            append text "# from $name\n" [flatten [file join [file dirname $path] $name]]
        } elseif {[regexp {^\s*source\s+(/\S+)\s*$} $line -> installed]
                  && ![string match $repository/* [file normalize $installed]]} {
            append text $line "\n"
        } elseif {[regexp {(^|[;\[])\s*source\s} $line]} {
            error "$path: cannot follow \"[string trim $line]\""
        } else {
            append text $line "\n"
        }
    }
    return $text
}

set text [flatten $sdc_file]
set output [open $output_file w]
puts -nonewline $output "# written by scripts/flatten_sdc.tcl from $sdc_file\n\n$text"
close $output
