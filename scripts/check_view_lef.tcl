# exit 1 when the abstract does not read back as one block whose pins lie clear of its obstructions
source [file join [file dirname [info script]] .. flow settings.tcl]

set lef_file $::env(CHECK_LEF)
set pins_file $::env(CHECK_PINS)

read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || ![$master isBlock]} {
    puts "check_view_lef: no block $top in $lef_file"
    exit 1
}

# pins as the router reads them
set output [open $pins_file w]
set covered 0
foreach mterm [$master getMTerms] {
    puts $output "[$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            foreach obstruction [$master getObstructions] {
                if {[$obstruction getTechLayer] eq [$box getTechLayer]
                    && [$obstruction xMin] < [$box xMax] && [$box xMin] < [$obstruction xMax]
                    && [$obstruction yMin] < [$box yMax] && [$box yMin] < [$obstruction yMax]} {
                    puts "check_view_lef: [$mterm getName] is covered on [[$box getTechLayer] getName]"
                    incr covered
                }
            }
        }
    }
}
close $output

set layers [lsort -unique [lmap obstruction [$master getObstructions] {[$obstruction getTechLayer] getName}]]
puts "check_view_lef: $top [$master getWidth] x [$master getHeight], [llength [$master getMTerms]] pins, obstructions on $layers"
if {$covered} {
    exit 1
}
