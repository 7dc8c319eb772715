source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

read_db $out/4_place_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# group size
set cell_area 0.0
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] / double($dbu) - $macro_keepout}] \
            [expr {[$box yMin] / double($dbu) - $macro_keepout}] \
            [expr {[$box xMax] / double($dbu) + $macro_keepout}] \
            [expr {[$box yMax] / double($dbu) + $macro_keepout}]]
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set group_masters [concat $spare_flop $spare_gates]
set group_area 0.0
set group_width 0.0
foreach name [concat $group_masters sg13g2_tielo sg13g2_tiehi] {
    set master [$db findMaster $name]
    set group_width [expr {$group_width + [$master getWidth] / double($dbu)}]
    if {$name in $group_masters} {
        set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set groups_needed [expr {int(ceil($spare_grid_fraction * $cell_area / $group_area))}]
set groups_total [expr {max($groups_needed, int(ceil($spare_fraction * $cell_area / $group_area)))}]

proc open_site {x y width} {
    global keepouts core_llx core_lly core_urx core_ury
    if {$x < $core_llx || $x + $width > $core_urx || $y < $core_lly || $y + 4 > $core_ury} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x + $width > $x1 && $x < $x2 && $y + 4 > $y1 && $y < $y2} {
            return 0
        }
    }
    return 1
}

# y of an open site at x within reach of y, nearest first; with spare_grid_shift off only y itself
proc open_site_near {x y width reach} {
    global spare_grid_shift
    if {[open_site $x $y $width]} {
        return $y
    }
    for {set step 1} {$spare_grid_shift && $step <= $reach} {incr step} {
        foreach candidate [list [expr {$y - $step}] [expr {$y + $step}]] {
            if {[open_site $x $candidate $width]} {
                return $candidate
            }
        }
    }
    return ""
}

# dense groups over the capture control, combiner and register file
set dense_share 0.3
set dense_each [expr {int(ceil($dense_share * $groups_needed / [llength $spare_dense_units]))}]
set sites {}
set unit_boxes [dict create]
foreach unit $spare_dense_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            lappend xs [expr {$x / double($dbu)}]
            lappend ys [expr {$y / double($dbu)}]
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no cells of $unit"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set count [llength $xs]
    set x1 [lindex $xs [expr {$count / 5}]]
    set x2 [lindex $xs [expr {4 * $count / 5}]]
    set y1 [lindex $ys [expr {$count / 5}]]
    set y2 [lindex $ys [expr {4 * $count / 5}]]
    dict set unit_boxes $unit [list $x1 $y1 $x2 $y2]
    set side [expr {int(ceil(sqrt($dense_each)))}]
    set placed 0
    for {set i 0} {$i < $side && $placed < $dense_each} {incr i} {
        for {set j 0} {$j < $side && $placed < $dense_each} {incr j} {
            set x [expr {$x1 + ($i + 0.5) * ($x2 - $x1) / $side}]
            set y [expr {$y1 + ($j + 0.5) * ($y2 - $y1) / $side}]
            set y [open_site_near $x $y $group_width [expr {$y2 - $y1}]]
            if {$y ne ""} {
                lappend sites [list $x $y $unit]
                incr placed
            }
        }
    }
    puts "spares: $placed groups over $unit ([format %.0f $x1]..[format %.0f $x2], [format %.0f $y1]..[format %.0f $y2] um)"
}

# even grid over the open bands
set uniform_needed [expr {$groups_needed - [llength $sites]}]
set open_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    set open_area [expr {$open_area - ($x2 - $x1) * ($y2 - $y1)}]
}
set pitch [expr {sqrt($open_area / max($uniform_needed, 1))}]
while 1 {
    set grid {}
    for {set x [expr {$core_llx + $pitch / 2}]} {$x < $core_urx} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$core_lly + $pitch / 2}]} {$y < $core_ury} {set y [expr {$y + $pitch}]} {
            set y_open [open_site_near $x $y $group_width [expr {$pitch / 2}]]
            if {$y_open ne ""} {
                lappend grid [list $x $y_open grid]
            }
        }
    }
    if {[llength $grid] >= $uniform_needed} {
        break
    }
    set pitch [expr {0.97 * $pitch}]
}
puts "spares: [llength $grid] groups on a [format %.1f $pitch] um grid"
set sites [concat $sites $grid]

# groups beyond the grid, at the open sites of least placed cell area over the dense units in turn
set extra_needed [expr {$groups_total - [llength $sites]}]
if {$extra_needed > 0} {
    set bin 5.0
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set density [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set key [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $row_height)}]
        dict incr density $key [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set columns [expr {int(ceil(($group_width + 10.0) / $bin))}]
    set extra 0
    set turn 0
    while {$extra < $extra_needed} {
        set unit [lindex $spare_dense_units [expr {$turn % [llength $spare_dense_units]}]]
        incr turn
        if {$turn > 4 * $extra_needed * [llength $spare_dense_units]} {
            error "spares: only $extra of $extra_needed groups found open sites over the dense units"
        }
        lassign [dict get $unit_boxes $unit] x1 y1 x2 y2
        set best ""
        set best_area 1e30
        for {set row [expr {int(ceil(($y1 - $core_lly) / $row_height))}]} {$core_lly + $row * $row_height <= $y2} {incr row} {
            set y [expr {$core_lly + $row * $row_height}]
            for {set x [expr {$bin * ceil($x1 / $bin)}]} {$x + $group_width <= $x2} {set x [expr {$x + $bin}]} {
                if {![open_site $x $y $group_width]} {
                    continue
                }
                set taken 0
                foreach site $sites {
                    lassign $site sx sy
                    if {abs($sx - $x) < $group_width + 10.0 && abs($sy - $y) < 3 * $row_height} {
                        set taken 1
                        break
                    }
                }
                if {$taken} {
                    continue
                }
                set area 0.0
                set first_column [expr {int(floor(($x - 5.0) / $bin))}]
                set first_row [expr {int(floor($y / $row_height)) - 2}]
                for {set i 0} {$i <= $columns} {incr i} {
                    for {set j 0} {$j < 5} {incr j} {
                        set key [expr {$first_column + $i}],[expr {$first_row + $j}]
                        if {[dict exists $density $key]} {
                            set area [expr {$area + [dict get $density $key]}]
                        }
                    }
                }
                if {$area < $best_area} {
                    set best [list $x $y $unit]
                    set best_area $area
                }
            }
        }
        if {$best ne ""} {
            lappend sites $best
            incr extra
            puts "spares: extra group at [format %.1f [lindex $best 0]] [format %.2f [lindex $best 1]] um over $unit,\
                [format %.0f $best_area] um2 placed around it"
        }
    }
    puts "spares: $extra groups beyond the grid at the emptiest open sites over the dense units"
}

# groups
set scan_enable [[$block findBTerm scan_en] getNet]
set clocks [dict create \
    clk [[$block findBTerm clk] getNet] \
    hclk [[$block findBTerm hclk] getNet]]
set index 0
foreach site $sites {
    lassign $site x y region
    set clock [expr {$region in $spare_hclk_units ? "hclk" : "clk"}]
    set low [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    set cursor $x
    foreach name [concat sg13g2_tielo sg13g2_tiehi $group_masters] {
        set master [$db findMaster $name]
        set kind [regsub {_1$} [regsub {^sg13g2_} $name {}] {}]
        set inst [odb::dbInst_create $block $master spare_${index}_$kind]
        $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth] / double($dbu)}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$name eq "sg13g2_tielo"} {
                if {$pin eq "L_LO"} { $iterm connect $low }
            } elseif {$name eq "sg13g2_tiehi"} {
                if {$pin eq "L_HI"} { $iterm connect $high }
            } elseif {$name eq $spare_flop} {
                switch -- $pin {
                    D { $iterm connect $low }
                    RESET_B { $iterm connect $high }
                    SCE { $iterm connect $scan_enable }
                    CLK { $iterm connect [dict get $clocks $clock] }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        # the flop stays free so that the tree builder can clock it
        if {$name ne $spare_flop} {
            $inst setDoNotTouch 1
        }
    }
    incr index
}
global_connect

set spare_area [expr {$index * $group_area}]
puts "spares: $index groups of [format %.1f $group_area] um2, [format %.0f $spare_area] um2,\
    [format %.2f [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]]% of cell area"

write_spare_map $out/spares.csv
write_db $out/5_spares.odb
