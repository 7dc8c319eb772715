source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# supply nets hidden so that the cells and SRAMs show
set options {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
}

# the clock picture keeps only the clock nets, the SRAMs and the cells of the trees
if {[info exists ::env(PICTURE_CLOCKS)] && $::env(PICTURE_CLOCKS)} {
    lappend options \
        -display_option {Nets/Signal false} \
        -display_option {Instances/StdCells/Sequential false} \
        -display_option {Instances/StdCells/Combinational false} \
        -display_option {{Instances/Physical/Fill cell} false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
