source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/3_pdn.odb
read_sdc $sdc_file
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# read flip-flops in a band in front of their SRAM's pins
# Each SRAM's read flip-flops are held to a region along its pin edge, because the read data leaves the
# macro late in the cycle and the placer would otherwise pull them towards their loads across the core.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_cell} {
        continue
    }
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend flops [$load getInst]
            }
        }
    }
    if {[llength $flops] != 64} {
        error "place_global: [$macro getName] has [llength $flops] read flip-flops, expected 64"
    }
    set box [$macro getBBox]
    set gap [expr {round($macro_keepout * $dbu)}]
    set depth [expr {round($read_flop_band * $dbu)}]
    if {[$macro getOrient] eq "R0"} {
        set band [list [$box xMin] [expr {[$box yMin] - $gap - $depth}] [$box xMax] [expr {[$box yMin] - $gap}]]
    } else {
        set band [list [$box xMin] [expr {[$box yMax] + $gap}] [$box xMax] [expr {[$box yMax] + $gap + $depth}]]
    }
    set name [string map {. _} [$macro getName]]_read
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$band
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops {
        $group addInst $flop
    }
    puts "place_global: [llength $flops] read flip-flops of [$macro getName] held to ([join [lmap v $band {expr {$v / double($dbu)}}] {, }])"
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
