source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/3_pdn.odb
read_sdc $sdc_file
set_estimate_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# read flip-flops in front of their SRAM's pins
# Each read flip-flop is held to a region in front of its own read data pin, shared with the flip-flops of
# the neighbouring pins, because the read data leaves the macro late in the cycle. In one band along the
# whole macro the flip-flops lay up to 400 um from their pins, behind a buffer for the pin's capacitance
# limit. A scan flip-flop is 16.8 um wide and the pins are 11.24 um apart, so a region takes four pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_cell} {
        continue
    }
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set flops {}
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend flops [$load getInst]
            }
        }
        if {[llength $flops] != 1} {
            error "place_global: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $flops] flip-flops, expected 1"
        }
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $flops 0] [[$iterm getMTerm] getName]]
    }
    if {[llength $pins] != 64} {
        error "place_global: [$macro getName] has [llength $pins] read flip-flops, expected 64"
    }
    set pins [lsort -integer -index 0 $pins]

    set box [$macro getBBox]
    set gap [expr {round($macro_keepout * $dbu)}]
    set depth [expr {round($read_flop_band * $dbu)}]
    if {[$macro getOrient] eq "R0"} {
        set y_low [expr {[$box yMin] - $gap - $depth}]
    } else {
        set y_low [expr {[$box yMax] + $gap}]
    }
    set y_high [expr {$y_low + $depth}]
    set count [llength $pins]
    for {set first 0} {$first < $count} {incr first $read_flop_bits} {
        set last [expr {min($first + $read_flop_bits, $count) - 1}]
        set x_first [lindex $pins $first 0]
        set x_last [lindex $pins $last 0]
        set left [expr {$first > 0 ? ([lindex $pins $first-1 0] + $x_first) / 2 : [$box xMin]}]
        set right [expr {$last < $count - 1 ? ($x_last + [lindex $pins $last+1 0]) / 2 : [$box xMax]}]
        set name [string map {. _ \[ _ \] _} [$macro getName]_[lindex $pins $first 2]]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $left $y_low $right $y_high
        set group [odb::dbGroup_create $region $name]
        foreach entry [lrange $pins $first $last] {
            $group addInst [lindex $entry 1]
        }
    }
    puts "place_global: $count read flip-flops of [$macro getName] in regions of $read_flop_bits in front of their pins, y\
        [expr {$y_low / double($dbu)}] to [expr {$y_high / double($dbu)}]"
}

# global placement
# the placer buffers and sizes while it times, which is kept out so the utilization stays that of the netlist
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

# congestion
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/4_congestion.rpt

write_db $out/4_place_global.odb
write_def $out/4_place_global.def
