# a copy of a hand-off SDC without the input and output delays of one group of ports, which
# scripts/check_handoff_sdc.tcl must reject

lassign $argv sdc_file group output_file
set input [open $sdc_file]
set lines [split [read $input] \n]
close $input

set kept [lsearch -all -inline -not -regexp $lines "^\\s*set_(input|output)_delay\\s.*\\\$$group\\M"]
if {[llength $kept] == [llength $lines]} {
    error "$sdc_file sets no delay on \$$group"
}

set output [open $output_file w]
puts -nonewline $output [join $kept \n]
close $output
