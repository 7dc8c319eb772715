source [file join [file dirname [info script]] settings.tcl]

read_db $out/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en drives no net"
}

# scan twins
# the twin has two more pins, so the cell is rebuilt under its own name and rewired by pin name
proc rebuild_as {inst twin} {
    set block [$inst getBlock]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set wiring {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend wiring [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set copy [odb::dbInst_create $block $twin $name]
    $copy setLocation {*}$location
    $copy setOrient $orient
    $copy setPlacementStatus $status
    foreach {pin net} $wiring {
        [$copy findITerm $pin] connect $net
    }
    return $copy
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
        continue
    }
    set copy [rebuild_as $inst [$db findMaster [dict get $scan_twins $name]]]
    [$copy findITerm SCE] connect $scan_enable
    dict incr swapped $name
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![regexp {sdf|lgcp} [$master getName]] && ![$master isBlock]} {
        puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
        incr left
    }
}
dict for {name count} $swapped {
    puts "scan_swap: $count $name to [dict get $scan_twins $name]"
}
if {$left > 0} {
    puts "scan_swap: $left sequential cells stay outside the chains"
}

write_db $out/2_scan_swap.odb
