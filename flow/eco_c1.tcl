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

# the distance from a spare to the farthest of the cells that it joins
proc farthest_gap {inst anchors} {
    set far 0.0
    foreach anchor $anchors {
        lassign [location_of $anchor] x y
        set far [expr {max($far, [distance $inst $x $y])}]
    }
    return $far
}

# A NOR2 of the change is a spare NOR2 or a spare AOI21 with its two AND inputs joined, whichever is nearer.
proc take_nor {anchors a b output} {
    join_nor [take_spare {sg13g2_nor2_1 sg13g2_a21oi_1} $anchors [$output getName]] $a $b $output
}

proc join_nor {gate a b output} {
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

# gates of C0 by their function
# Repair may resize, restructure and rename the gates of C0's synthesized netlist, so the pins that the
# change moves are found by what they carry and what they reach, and each gate's Liberty function is read
# where its logic must be known.
proc liberty_function {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pins [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
            set function [get_property [lindex $pins 0] function]
            if {$function eq "" || [string first ^ $function] >= 0} {
                error "eco: [$inst getName] has the function '$function', which the change does not evaluate"
            }
            return $function
        }
    }
    error "eco: [$inst getName] has no output"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

proc is_register {inst} {
    expr {[$inst findITerm Q] ne "NULL" || [[$inst getMaster] isBlock]}
}

# whether a gate's inputs lead to one of the signals within a few gates
proc leads_to {inst signals depth} {
    dict for {pin net} [input_nets $inst] {
        set name [lindex [signal_on $net] 0]
        if {[lsearch -exact $signals $name] >= 0} {
            return 1
        }
        set source [source_of $net]
        if {$depth > 0 && $source ne "" && ![is_register $source] && [leads_to $source $signals [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# the gate behind the buffers and inverters ahead of a net, or nothing for a register or port
proc source_of {net} {
    set name [lindex [signal_on $net] 0]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return ""
    }
    return $inst
}

# the value of a net in the logic ahead of it, from values of its leaf signals
proc net_value {net values} {
    lassign [signal_on $net] name polarity
    if {[dict exists $values $name]} {
        set value [dict get $values $name]
    } else {
        set inst [source_of $net]
        set function [liberty_function $inst]
        dict for {pin input} [input_nets $inst] {
            set function [regsub -all "\\m$pin\\M" $function [net_value $input $values]]
        }
        set value [expr [string map {* & + |} $function]]
    }
    expr {$polarity ? $value : !$value}
}

# register families that a gate's output reaches, each with the register pin
proc registers_after {inst} {
    set found {}
    set seen {}
    set queue [list [list $inst 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item gate depth
        foreach output [$gate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || [lsearch -exact $seen $load] >= 0} {
                    continue
                }
                lappend seen $load
                if {[is_register $load]} {
                    set family [regsub -all {\[[0-9]+\]} [lindex [split [plain_name $load] \$] 0] {[]}]
                    dict set found $family.[[$iterm getMTerm] getName] 1
                } elseif {$depth < 8} {
                    lappend queue [list $load [expr {$depth + 1}]]
                }
            }
        }
    }
    dict keys $found
}

# pins that the change moves
# The flip-flop of frame_clip takes snap_clip on the snapshot load and holds otherwise. The walk from its D
# pin goes through every gate that leads to frame_clip or snap_clip, and the one other signal that enters
# there is the load, in the polarity that the gates' functions show.
set clip_signals {u_snap_in.frame_clip snap_clip}
set clip_pins {}
set clip_gates {}
set walk [list [[[register_cell u_snap_in.frame_clip] findITerm D] getNet]]
while {[llength $walk]} {
    set walk [lassign $walk net]
    set gate [source_of $net]
    if {$gate eq "" || [lsearch -exact $clip_gates $gate] >= 0} {
        continue
    }
    lappend clip_gates $gate
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set input [$iterm getNet]
        lassign [signal_on $input] name polarity
        set source [source_of $input]
        if {[lsearch -exact $clip_signals $name] >= 0} {
            continue
        } elseif {$source ne "" && ![is_register $source] && [leads_to $source $clip_signals 3]} {
            lappend walk $input
        } else {
            lappend clip_pins [list $gate [[$iterm getMTerm] getName] $name $polarity]
        }
    }
}
set load_signals [lsort -unique [lmap pin $clip_pins {lindex $pin 2}]]
if {[llength $load_signals] != 1} {
    error "eco: the gates ahead of frame_clip take [llength $load_signals] signals besides frame_clip and snap_clip: $load_signals"
}
set load_signal [lindex $load_signals 0]
set d_net [[[register_cell u_snap_in.frame_clip] findITerm D] getNet]
set load_polarity ""
foreach candidate {1 0} {
    set fits 1
    foreach held {0 1} {
        foreach clip {0 1} {
            foreach load {0 1} {
                set values [dict create u_snap_in.frame_clip $held snap_clip $clip $load_signal $load]
                set want [expr {($load == $candidate) ? $clip : $held}]
                if {[net_value $d_net $values] != $want} {
                    set fits 0
                }
            }
        }
    }
    if {$fits} {
        set load_polarity $candidate
        break
    }
}
if {$load_polarity eq ""} {
    error "eco: the gates ahead of frame_clip are no multiplexer of snap_clip and frame_clip on $load_signal"
}
set moves {}
foreach pin $clip_pins {
    lassign $pin gate name signal polarity
    lappend moves [list $gate $name u_snap_in.frame_tick\[0\] [expr {$polarity == $load_polarity}]]
}

# The write decode of the histories: every pin that carries frame_tick[0] into logic whose registers are
# all history entries, at least one of them a clip entry, moves to frame_tick[1] in the same polarity. The
# clear of a stretched frame reaches only the valid history and keeps frame_tick[0].
set decode_pins 0
foreach copy [copies_of [register_q u_snap_in.frame_tick\[0\]]] {
    lassign $copy net polarity
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || [repeater_kind $gate] ne "" || [is_register $gate]} {
            continue
        }
        set reached [registers_after $gate]
        set others [lsearch -all -inline -not -regexp $reached {^u_delay_line\.(valid|clip)_history\[\]\.D$}]
        if {[llength $others] == 0 && [lsearch -exact $reached {u_delay_line.clip_history[].D}] >= 0} {
            lappend moves [list $gate [[$iterm getMTerm] getName] u_snap_in.frame_tick\[1\] $polarity]
            incr decode_pins
        }
    }
}
if {$decode_pins == 0} {
    error "eco: no pin carries frame_tick\[0\] into the write decode of the histories"
}
foreach move $moves {
    lassign $move gate pin signal polarity
    puts "eco: [plain_name $gate] ([[$gate getMaster] getName])/$pin moves to [expr {$polarity ? "" : "the inverse of "}]$signal"
}

# lookups: register and lane
set lookups {
    clip_a {u_delay_line.clip_a a}
    clip_b {u_delay_line.clip_b b}
    valid_a {u_delay_line.valid_a[0] a}
    valid_b {u_delay_line.valid_b[0] b}
}
dict for {name lookup} $lookups {
    set register [lindex $lookup 0]
    set source [source_of [[[register_cell $register] findITerm D] getNet]]
    if {$source eq "" || [is_register $source]} {
        error "eco: the lookup flip-flop $register takes no gate on D"
    }
}

global_route -start_incremental

# bypass multiplexers and the AND2 of the clip flag
# The four multiplexers and the AND2 that feeds the two clip multiplexers are assigned together: of the
# ways to give each lookup flip-flop a spare multiplexer of its own, each with the AND2 whose farthest
# cell is nearest, the one whose farthest distance is least, and then the one with the least total
# distance. The four nearest spares of each flip-flop hold that assignment, because the other three
# flip-flops take at most three. The AND2 is measured to the flip-flops of frame_valid and frame_clip and
# to the two clip multiplexers, and taken from the eight nearest their centre.
set flops {}
set nearest {}
foreach name [dict keys $lookups] {
    set flop [register_cell [lindex [dict get $lookups $name] 0]]
    lappend flops $flop
    lassign [location_of $flop] x y
    set ranked [lsort -real -index 1 [lmap inst [free_spares sg13g2_mux2_1] {list $inst [distance $inst $x $y]}]]
    lappend nearest [lrange $ranked 0 3]
}
set flag_cells [list [register_cell u_snap_in.frame_valid] [register_cell u_snap_in.frame_clip]]
lassign [centre_of [concat $flag_cells $flops]] x y
set ranked [lsort -real -index 1 [lmap inst [free_spares sg13g2_and2_1] {list $inst [distance $inst $x $y]}]]
set and_candidates [lmap pick [lrange $ranked 0 7] {lindex $pick 0}]
set best ""
foreach a [lindex $nearest 0] {
    foreach b [lindex $nearest 1] {
        foreach c [lindex $nearest 2] {
            foreach d [lindex $nearest 3] {
                set picks [list $a $b $c $d]
                if {[llength [lsort -unique [lmap pick $picks {lindex $pick 0}]]] < 4} {
                    continue
                }
                set and_gate ""
                foreach inst $and_candidates {
                    set gap [farthest_gap $inst [concat $flag_cells [list [lindex $a 0] [lindex $b 0]]]]
                    if {$and_gate eq "" || $gap < $and_gap} {
                        set and_gate $inst
                        set and_gap $gap
                    }
                }
                set gaps [concat [lmap pick $picks {lindex $pick 1}] [list $and_gap]]
                set worst [tcl::mathfunc::max {*}$gaps]
                set total [tcl::mathop::+ {*}$gaps]
                if {$best eq "" || $worst < $best_worst || ($worst == $best_worst && $total < $best_total)} {
                    set best [lmap pick $picks {lindex $pick 0}]
                    set clip_and $and_gate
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
use_spare $clip_and [concat $flag_cells [list [dict get $muxes clip_a] [dict get $muxes clip_b]]] fallback_clip_new

# delay 0 of lanes 0 and 8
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

foreach {part low high} {low 48 49 mid 50 51 high 52 53} {
    set net [new_net fallback_lane8_${part}_any]
    set gate [take_spare sg13g2_or2_1 [bit_cells $low $high] [$net getName]]
    join_pin $gate A [dict get $bits $low]
    join_pin $gate B [dict get $bits $high]
    join_pin $gate X $net
    set lane8_$part $net
    set lane8_${part}_gate $gate
}

# The three NORs of lane 0 and the first NOR of lane 8 are assigned together, as the multiplexers are: of
# the ways to give each a spare of its own among the eight NOR2s and AOI21s nearest their inputs, the one
# whose farthest input is nearest, and then the one with the least total distance. Only two spare groups
# lie within reach of the six delay bits of lane 0, and taken nearest first, their four NOR gates leave
# none within reach for the last pair or for lane 8.
set nors [list \
    lane0_low [bit_cells 0 1] [list [dict get $bits 0] [dict get $bits 1]] \
    lane0_mid [bit_cells 2 3] [list [dict get $bits 2] [dict get $bits 3]] \
    lane0_high [bit_cells 4 5] [list [dict get $bits 4] [dict get $bits 5]] \
    lane8_low4 [list $lane8_low_gate $lane8_mid_gate] [list $lane8_low $lane8_mid]]
set anchors {}
foreach {part cells inputs} $nors {
    lappend anchors {*}$cells
}
lassign [centre_of $anchors] x y
set ranked [lsort -real -index 1 [lmap inst [concat [free_spares sg13g2_nor2_1] [free_spares sg13g2_a21oi_1]] \
    {list $inst [distance $inst $x $y]}]]
set candidates [lmap pick [lrange $ranked 0 7] {lindex $pick 0}]
set best ""
foreach a $candidates {
    foreach b $candidates {
        foreach c $candidates {
            foreach d $candidates {
                set picks [list $a $b $c $d]
                if {[llength [lsort -unique $picks]] < 4} {
                    continue
                }
                set gaps [lmap inst $picks {part cells inputs} $nors {farthest_gap $inst $cells}]
                set worst [tcl::mathfunc::max {*}$gaps]
                set total [tcl::mathop::+ {*}$gaps]
                if {$best eq "" || $worst < $best_worst || ($worst == $best_worst && $total < $best_total)} {
                    set best $picks
                    set best_worst $worst
                    set best_total $total
                }
            }
        }
    }
}
foreach inst $best {part cells inputs} $nors {
    set name [expr {$part eq "lane8_low4" ? "fallback_lane8_low4_zero" : "fallback_${part}_zero"}]
    set $part [new_net $name]
    set ${part}_gate [join_nor [use_spare $inst $cells $name] {*}$inputs [set $part]]
}

lassign [location_of [register_cell u_snap_in.frame_tick\[1\]]] x y
set tick [net_for u_snap_in.frame_tick\[1\] 1 $x $y]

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

# copies of frame_tick[1]
# C0's frame_tick[1] drives six loads and has no copy, and the change adds six more, so two spare inverters
# in series give its inverse for the NOR3 of the history decode and a second copy with room.
set tick_n [new_net fallback_tick1_n]
set tick_n_gate [take_spare sg13g2_inv_1 [list [register_cell u_snap_in.frame_tick\[1\]]] [$tick_n getName]]
lassign [location_of $tick_n_gate] x y
join_pin $tick_n_gate A [net_for u_snap_in.frame_tick\[1\] 1 $x $y]
join_pin $tick_n_gate Y $tick_n
set tick_copy [new_net fallback_tick1_copy]
set tick_copy_gate [take_spare sg13g2_inv_1 [list $tick_n_gate] [$tick_copy getName]]
join_pin $tick_copy_gate A $tick_n
join_pin $tick_copy_gate Y $tick_copy

lassign [location_of [register_cell u_snap_in.frame_tick\[1\]]] x y
set tick [net_for u_snap_in.frame_tick\[1\] 1 $x $y]
set lane8_low4_tick [new_net fallback_lane8_low4_tick_n]
set lane8_low4_tick_gate [take_spare sg13g2_nand2_1 [list $lane8_low4_gate [source_cell $tick]] [$lane8_low4_tick getName]]
join_pin $lane8_low4_tick_gate A $lane8_low4
join_pin $lane8_low4_tick_gate B $tick
join_pin $lane8_low4_tick_gate Y $lane8_low4_tick

set take_b [new_net fallback_take_b]
take_nor [list $lane8_low4_tick_gate $lane8_high_gate] $lane8_low4_tick $lane8_high $take_b

# clip flag of the frame
# The AND2 chosen with the multiplexers takes the copies of frame_valid and frame_clip with room nearest the
# two clip multiplexers.
lassign [centre_of [list [dict get $muxes clip_a] [dict get $muxes clip_b]]] x y
set clip [net_for u_snap_in.frame_clip 1 $x $y]
set valid [net_for u_snap_in.frame_valid 1 $x $y]
set clip_new [new_net fallback_clip_new]
set gate $clip_and
join_pin $gate A $valid
join_pin $gate B $clip
join_pin $gate X $clip_new

# bypass of the lookups
# Each multiplexer keeps the lookup on A0 and takes the frame's flag on the lane's delay-0 term.
dict for {name lookup} $lookups {
    lassign $lookup register lane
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

# moved pins
# Each moved pin takes the copy of its new signal nearest its gate that has room.
foreach move $moves {
    lassign $move gate pin signal polarity
    lassign [location_of $gate] x y
    join_pin $gate $pin [net_for $signal $polarity $x $y]
}
set file [open $out/eco_c1_pins.csv w]
puts $file "instance,cell,pin,signal,polarity"
foreach move $moves {
    lassign $move gate pin signal polarity
    lassign [signal_on [[$gate findITerm $pin] getNet]] found sign
    if {$found ne $signal || $sign != $polarity} {
        error "eco: [plain_name $gate]/$pin carries $found in polarity $sign after the change, not $signal in $polarity"
    }
    puts $file [join [list [$gate getName] [[$gate getMaster] getName] $pin $signal $polarity] ,]
}
close $file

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
