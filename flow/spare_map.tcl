proc write_spare_map {path} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set rows {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            continue
        }
        set clock ""
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            set clock [[$clock_pin getNet] getName]
        }
        lassign [$inst getLocation] x y
        lappend rows [list $group [$inst getName] [[$inst getMaster] getName] \
            [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] $clock]
    }
    set file [open $path w]
    puts $file "group,instance,cell,x_um,y_um,clock"
    foreach row [lsort -integer -index 0 $rows] {
        puts $file [join $row ,]
    }
    close $file
}
