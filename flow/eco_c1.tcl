source [file join [file dirname [info script]] settings.tcl]
source $::env(PNR_ROUTER_OPTIONS)
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(C1_BASE)/final.odb
define_scenes
set_estimate_rc [scene_corners]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set change late_clip

# limits of the change, which a run may lower to see it stop
set fanout_limit [expr {[info exists ::env(C1_FANOUT_LIMIT)] ? $::env(C1_FANOUT_LIMIT) : 8}]
set reach_limit [expr {[info exists ::env(C1_REACH_UM)] ? $::env(C1_REACH_UM) : 170}]
set gate_limit [expr {[info exists ::env(C1_GATE_LIMIT)] ? $::env(C1_GATE_LIMIT) : 30}]

proc placement {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort -index 0 $rows
}
set start_placement [placement]

# cells, registers and nets
proc cell_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

# A register's cell is named after it, with the bus index escaped and the mapped type behind a '$'.
proc register_cell {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] cells for the register $name"
    }
    return [lindex $found 0]
}

proc register_q {name} {
    set net [[[register_cell $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "eco: the register $name drives nothing"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc repeater_kind {inst} {
    if {[regexp {^sg13g2_(buf|dlygate\w*|inv)_} [[$inst getMaster] getName] -> kind]} {
        return $kind
    }
    return ""
}

# signals through buffers and inverters
# The signal on a net is named by the register, cell or input port that drives it through buffers, delay
# cells and inverters, with its polarity there (1 for the same, 0 for the inverse).
proc signal_on {net} {
    set polarity 1
    for {set stage 0} {$stage < 64} {incr stage} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return [list [$port getName] $polarity]
                }
            }
            error "eco: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            set name [plain_name $inst]
            if {[$inst findITerm Q] ne "NULL"} {
                set name [lindex [split $name \$] 0]
            }
            return [list $name $polarity]
        }
        if {$kind eq "inv"} {
            set polarity [expr {!$polarity}]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: no end to the buffers ahead of [$net getName]"
}

# every net that carries the signal of a net through buffers, delay cells and inverters, with its polarity
# and its number of stages from the net
proc copies_of {net {polarity 1} {stages 0}} {
    set copies [list [list $net $polarity $stages]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {![$iterm isInputSignal] || $kind eq ""} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set copies [concat $copies [copies_of [$output getNet] \
                    [expr {$kind eq "inv" ? !$polarity : $polarity}] [expr {$stages + 1}]]]
            }
        }
    }
    return $copies
}

proc location_of {inst} {
    global dbu
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc distance {inst x y} {
    lassign [location_of $inst] cx cy
    expr {abs($cx - $x) + abs($cy - $y)}
}

proc centre_of {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [location_of $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# A new load goes to a net that carries the register's output in the given polarity and drives fewer loads
# than the Liberty's fanout limit: the copy fewest stages from the register, and of those the one driven
# nearest the point. Inverter pairs count as copies, because repair left the free copies of some nets
# behind them.
proc net_for {register polarity x y} {
    global fanout_limit
    set best ""
    foreach copy [copies_of [register_q $register]] {
        lassign $copy net sign stages
        if {$sign != $polarity || [load_count $net] >= $fanout_limit} {
            continue
        }
        set driver [[driver_of $net] getInst]
        set gap [distance $driver $x $y]
        if {$best eq "" || $stages < $best_stages || ($stages == $best_stages && $gap < $best_gap)} {
            set best $net
            set best_stages $stages
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no copy of [expr {$polarity ? "" : "the inverse of "}]$register drives fewer than $fanout_limit loads"
    }
    return $best
}

proc source_cell {net} {
    [driver_of $net] getInst
}

# A cell that the change rewires must still have the function of C0's netlist, in any size.
proc check_cell {name function} {
    set master [[[cell_named $name] getMaster] getName]
    if {![string match sg13g2_${function}_* $master]} {
        error "eco: $name is $master, not a $function"
    }
}

# A pin is moved only while it carries the signal that C0's netlist has there.
proc check_pin {name pin signal polarity} {
    set iterm [[cell_named $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    lassign [signal_on [$iterm getNet]] found sign
    if {$found ne $signal || $sign != $polarity} {
        set want [expr {$polarity ? $signal : "the inverse of $signal"}]
        set have [expr {$sign ? $found : "the inverse of $found"}]
        error "eco: $name/$pin carries $have, not $want"
    }
}

proc join_pin {inst pin net} {
    global fanout_limit
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm isInputSignal] && [load_count $net] >= $fanout_limit} {
        error "eco: [$net getName] drives [load_count $net] loads already, so [$inst getName]/$pin would pass the fanout limit"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
        if {[lsearch -exact $::spare_cells $inst] < 0} {
            incr ::moved_pins
        }
    }
    $iterm connect $net
    lappend ::touched $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::touched $net
    return $net
}

# spares
# A spare gate is free while its output drives nothing.
set spare_cells {}
set eco_record {}
set touched {}
set moved_pins 0
proc free_spares {master} {
    global spare_cells
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
            || [lsearch -exact $spare_cells $inst] >= 0} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set busy 1
            }
        }
        if {!$busy} {
            lappend free $inst
        }
    }
    return $free
}

# The spare is recorded with the farthest of the cells that it was placed among, and the change stops where
# that is beyond the reach limit. Its dont_touch is lifted for the new connections and set again at the end.
proc use_spare {inst anchors output} {
    global spare_cells eco_record change reach_limit
    set far ""
    set far_gap -1
    foreach anchor $anchors {
        lassign [location_of $anchor] x y
        set gap [distance $inst $x $y]
        if {$gap > $far_gap} {
            set far $anchor
            set far_gap $gap
        }
    }
    if {$far_gap > $reach_limit} {
        error [format "eco: %s for %s is %.0f um from %s, beyond the reach of %s um" \
            [$inst getName] $output $far_gap [plain_name $far] $reach_limit]
    }
    lappend spare_cells $inst
    lappend eco_record [list $change [$inst getName] [[$inst getMaster] getName] "" \
        [format %.0f $far_gap] [plain_name $far] $output]
    $inst setDoNotTouch 0
    return $inst
}

# the free spare of the given types nearest the centre of the cells that it joins
proc take_spare {masters anchors output} {
    lassign [centre_of $anchors] x y
    set best ""
    foreach master $masters {
        foreach inst [free_spares $master] {
            set gap [distance $inst $x $y]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free [join $masters " or "] left"
    }
    use_spare $best $anchors $output
}

# A NOR2 of the change is a spare NOR2 or a spare AOI21 with its two AND inputs joined, whichever is nearer.
# Only two spare groups lie within reach of the delay bits of lane 0, which need three such gates.
proc take_nor {anchors a b output} {
    set gate [take_spare {sg13g2_nor2_1 sg13g2_a21oi_1} $anchors [$output getName]]
    if {[[$gate getMaster] getName] eq "sg13g2_a21oi_1"} {
        join_pin $gate A1 $a
        join_pin $gate A2 $a
        join_pin $gate B1 $b
    } else {
        join_pin $gate A $a
        join_pin $gate B $b
    }
    join_pin $gate Y $output
    return $gate
}

# the spare map of C1 is C0's, with the used spares listed in the change record
write_spare_map $out/spares.csv

# cells and pins before the change
# The load of frame_clip: the AOI22 holds on the inverse of the snapshot load (A1, A2) and takes snap_clip on
# the load (B1, B2). The history write decode takes frame_tick[0] on two NOR3 inputs through an inverter and on
# two NAND3 inputs, and the clear of a stretched frame shares the NAND3 input's net.
foreach {name function} {_65029_ a22oi _32842_ nor3 _64514_ nor3 _32853_ nand3 _32866_ nand3 _64473_ and2} {
    check_cell $name $function
}
check_pin _65029_ A1 _33877_ 1
check_pin _65029_ A2 u_snap_in.frame_clip 1
check_pin _65029_ B1 snap_clip 1
check_pin _65029_ B2 _33877_ 0
check_pin _32842_ C u_snap_in.frame_tick\[0\] 0
check_pin _64514_ C u_snap_in.frame_tick\[0\] 0
check_pin _32853_ A u_snap_in.frame_tick\[0\] 1
check_pin _32866_ B u_snap_in.frame_tick\[0\] 1
check_pin _64473_ B u_snap_in.frame_tick\[0\] 1
set lookups {
    clip_a {u_delay_line.clip_a _64842_ a}
    clip_b {u_delay_line.clip_b _64889_ b}
    valid_a {u_delay_line.valid_a[0] _64209_ a}
    valid_b {u_delay_line.valid_b[0] _64248_ b}
}
dict for {name lookup} $lookups {
    lassign $lookup register driver
    check_pin [[register_cell $register] getName] D $driver 1
}

global_route -start_incremental

# bypass multiplexers
# The four multiplexers are assigned together: of the ways to give each lookup flip-flop a spare of its own,
# the one whose farthest spare is nearest, and then the one with the least total distance. The four nearest
# spares of each flip-flop hold that assignment, because the other three flip-flops take at most three.
set flops {}
set nearest {}
foreach name [dict keys $lookups] {
    set flop [register_cell [lindex [dict get $lookups $name] 0]]
    lappend flops $flop
    lassign [location_of $flop] x y
    set ranked [lsort -real -index 1 [lmap inst [free_spares sg13g2_mux2_1] {list $inst [distance $inst $x $y]}]]
    lappend nearest [lrange $ranked 0 3]
}
set best ""
foreach a [lindex $nearest 0] {
    foreach b [lindex $nearest 1] {
        foreach c [lindex $nearest 2] {
            foreach d [lindex $nearest 3] {
                set picks [list $a $b $c $d]
                if {[llength [lsort -unique [lmap pick $picks {lindex $pick 0}]]] < 4} {
                    continue
                }
                set gaps [lmap pick $picks {lindex $pick 1}]
                set worst [tcl::mathfunc::max {*}$gaps]
                set total [tcl::mathop::+ {*}$gaps]
                if {$best eq "" || $worst < $best_worst || ($worst == $best_worst && $total < $best_total)} {
                    set best [lmap pick $picks {lindex $pick 0}]
                    set best_worst $worst
                    set best_total $total
                }
            }
        }
    }
}
set muxes {}
foreach name [dict keys $lookups] flop $flops inst $best {
    dict set muxes $name [use_spare $inst [list $flop] fallback_${name}_next]
}

# delay 0 of lane 0
# Each detector gate is taken nearest the centre of the cells that drive its inputs, and measured to the
# farthest of them.
set bits {}
foreach bit {0 1 2 3 4 5 48 49 50 51 52 53} {
    set register "u_delay_line.delay\[$bit\]"
    lassign [location_of [register_cell $register]] x y
    dict set bits $bit [net_for $register 1 $x $y]
}
proc bit_cells {args} {
    lmap bit $args {source_cell [dict get $::bits $bit]}
}
lassign [location_of [register_cell u_snap_in.frame_tick\[1\]]] x y
set tick [net_for u_snap_in.frame_tick\[1\] 1 $x $y]

foreach {part low high} {low 0 1 mid 2 3 high 4 5} {
    set lane0_$part [new_net fallback_lane0_${part}_zero]
    set lane0_${part}_gate [take_nor [bit_cells $low $high] [dict get $bits $low] [dict get $bits $high] [set lane0_$part]]
}

set lane0_low4 [new_net fallback_lane0_low4_zero]
set lane0_low4_gate [take_spare sg13g2_and2_1 [list $lane0_low_gate $lane0_mid_gate] [$lane0_low4 getName]]
join_pin $lane0_low4_gate A $lane0_low
join_pin $lane0_low4_gate B $lane0_mid
join_pin $lane0_low4_gate X $lane0_low4

set lane0_high_tick [new_net fallback_lane0_high_tick]
set lane0_high_tick_gate [take_spare sg13g2_and2_1 [list $lane0_high_gate [source_cell $tick]] [$lane0_high_tick getName]]
join_pin $lane0_high_tick_gate A $lane0_high
join_pin $lane0_high_tick_gate B $tick
join_pin $lane0_high_tick_gate X $lane0_high_tick

set take_a [new_net fallback_take_a]
set gate [take_spare sg13g2_and2_1 [list $lane0_low4_gate $lane0_high_tick_gate] [$take_a getName]]
join_pin $gate A $lane0_low4
join_pin $gate B $lane0_high_tick
join_pin $gate X $take_a

# delay 0 of lane 8
foreach {part low high} {low 48 49 mid 50 51 high 52 53} {
    set net [new_net fallback_lane8_${part}_any]
    set gate [take_spare sg13g2_or2_1 [bit_cells $low $high] [$net getName]]
    join_pin $gate A [dict get $bits $low]
    join_pin $gate B [dict get $bits $high]
    join_pin $gate X $net
    set lane8_$part $net
    set lane8_${part}_gate $gate
}

set lane8_low4 [new_net fallback_lane8_low4_zero]
set lane8_low4_gate [take_nor [list $lane8_low_gate $lane8_mid_gate] $lane8_low $lane8_mid $lane8_low4]

set lane8_low4_tick [new_net fallback_lane8_low4_tick_n]
set lane8_low4_tick_gate [take_spare sg13g2_nand2_1 [list $lane8_low4_gate [source_cell $tick]] [$lane8_low4_tick getName]]
join_pin $lane8_low4_tick_gate A $lane8_low4
join_pin $lane8_low4_tick_gate B $tick
join_pin $lane8_low4_tick_gate Y $lane8_low4_tick

set take_b [new_net fallback_take_b]
take_nor [list $lane8_low4_tick_gate $lane8_high_gate] $lane8_low4_tick $lane8_high $take_b

# clip flag of the frame
# The flip-flop of frame_clip and its buffer drive eight loads each, so the AND takes a copy behind an
# inverter pair. It is taken nearest the centre of its sources and its two multiplexers, and measured to the
# farthest of them.
lassign [centre_of [list [dict get $muxes clip_a] [dict get $muxes clip_b]]] x y
set clip [net_for u_snap_in.frame_clip 1 $x $y]
set valid [net_for u_snap_in.frame_valid 1 $x $y]
set clip_new [new_net fallback_clip_new]
set gate [take_spare sg13g2_and2_1 [list [source_cell $valid] [source_cell $clip] \
    [dict get $muxes clip_a] [dict get $muxes clip_b]] [$clip_new getName]]
join_pin $gate A $valid
join_pin $gate B $clip
join_pin $gate X $clip_new

# bypass of the lookups
# Each multiplexer keeps the lookup on A0 and takes the frame's flag on the lane's delay-0 term.
dict for {name lookup} $lookups {
    lassign $lookup register driver lane
    set flop [register_cell $register]
    set gate [dict get $muxes $name]
    set lookup_net [[$flop findITerm D] getNet]
    set next [new_net fallback_${name}_next]
    if {[string match clip_* $name]} {
        set flag $clip_new
    } else {
        lassign [location_of $gate] x y
        set flag [net_for u_snap_in.frame_valid 1 $x $y]
    }
    join_pin $gate A0 $lookup_net
    join_pin $gate A1 $flag
    join_pin $gate S [set take_$lane]
    join_pin $gate X $next
    join_pin $flop D $next
}

# load of frame_clip on frame_tick[0]
set cell [cell_named _65029_]
lassign [location_of $cell] x y
join_pin $cell A1 [net_for u_snap_in.frame_tick\[0\] 0 $x $y]
join_pin $cell B2 [net_for u_snap_in.frame_tick\[0\] 1 $x $y]

# history write on frame_tick[1]
foreach name {_32842_ _64514_} {
    set cell [cell_named $name]
    lassign [location_of $cell] x y
    join_pin $cell C [net_for u_snap_in.frame_tick\[1\] 0 $x $y]
}
foreach {name pin} {_32853_ A _32866_ B} {
    set cell [cell_named $name]
    lassign [location_of $cell] x y
    join_pin $cell $pin [net_for u_snap_in.frame_tick\[1\] 1 $x $y]
}

# pins after the change
check_pin _65029_ A1 u_snap_in.frame_tick\[0\] 0
check_pin _65029_ B2 u_snap_in.frame_tick\[0\] 1
check_pin _32842_ C u_snap_in.frame_tick\[1\] 0
check_pin _64514_ C u_snap_in.frame_tick\[1\] 0
check_pin _32853_ A u_snap_in.frame_tick\[1\] 1
check_pin _32866_ B u_snap_in.frame_tick\[1\] 1
check_pin _64473_ B u_snap_in.frame_tick\[0\] 1

# gates of the change, and cells neither added nor moved
set gates [llength $eco_record]
foreach row $eco_record {
    lassign $row name inst master clock gap anchor output
    puts "eco: $inst drives $output, $gap um from $anchor"
}
puts "eco: $change moves $moved_pins pins of C0's cells and takes $gates spare gates and 0 spare flip-flops"
if {$gates > $gate_limit} {
    error "eco: $change takes $gates spare gates, over the limit of $gate_limit"
}
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
set end_placement [placement]
if {$end_placement ne $start_placement} {
    foreach before $start_placement after $end_placement {
        if {$before ne $after} {
            error "eco: the cells changed, [lindex $before 0] first (now [llength $end_placement] cells)"
        }
    }
}

# the changed nets routed again
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
write_db $out/1_eco_global.odb
if {[info exists ::env(C1_STOP_AT_GLOBAL)]} {
    estimate_parasitics -global_routing
    report_scenes
    exit
}
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $out/eco_drc.rpt {*}$route_options
check_antennas -report_file $out/antenna.rpt

# record of the change
set file [open $out/eco_c1.csv w]
puts $file "change,instance,cell,clock,distance_um,measured_to,net"
foreach row $eco_record {
    puts $file [join $row ,]
}
close $file

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on each corner's own extraction, as sign-off reads it
extract_corners $out/parasitics
read_constraints
report_tns
report_scenes
write_scene_slack $out/final_slack.csv
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold after the change is read here and not repaired, so a miss stops the stage.
set file [open $out/final_slack.csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] scene setup hold
    if {$setup < 0 || $hold < 0} {
        error "eco: scene $scene misses with setup $setup ns and hold $hold ns"
    }
}
close $file
