# The edits of the A1 change, shared by the routed layout and the synthesized netlist. The caller
# defines take_spare, which hands out a spare cell with its inputs tied, and join_read_bit, which puts
# the OR of STATUS bit 6 on the read data pin.

# design nets and registers by name
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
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

proc register_pin {name pin} {
    set net [[[register_cell $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: the register $name has nothing on $pin"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc location_of {iterm} {
    global dbu
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the clock port that a register's clock pin leads back to, through the tree's buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isInputSignal]} {
                        set input $pin
                    }
                }
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "eco: the clock of [$inst getName] leads to no port"
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A net that already drives as many loads as the Liberty's fanout limit of 8 gives the new load to the net
# ahead of its buffer, which carries the same signal, or else to the output of a buffer behind it that has
# room. A synthesized netlist, which has no such limit, may keep the full net.
proc net_with_room {net} {
    set limit 8
    set found $net
    while {[load_count $found] >= $limit} {
        if {[catch {driver_of $found} driver] || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set found [[[$driver getInst] findITerm A] getNet]
    }
    if {[load_count $found] < $limit} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            set copy [[$load findITerm X] getNet]
            if {$copy ne "NULL" && [load_count $copy] < $limit} {
                return $copy
            }
        }
    }
    return $net
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    if {[$iterm isInputSignal] && [llength [$net getITerms]]} {
        set net [net_with_room $net]
    }
    $iterm connect $net
    lappend ::touched $net
    if {[$iterm isInputSignal]} {
        lappend ::joined $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::touched $net
    return $net
}

# every load of a net moves to another
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
    lappend ::touched $from $to
}

set eco_record {}
set touched {}
set joined {}

# clip skip
# accept_clean = accept AND NOT aligned_clip, as a multiplexer whose input for a clipped snapshot is tied low
set accept [net_named u_capture.accept]
set clip [net_named u_delay_line.aligned_clip]
lassign [location_of [driver_of $accept]] x y
set accept_clean [new_net u_capture.accept_clean]
move_loads $accept $accept_clean
set gate [take_spare clip_skip sg13g2_mux2_1 $x $y]
join_pin $gate A0 $accept
join_pin $gate S $clip
join_pin $gate X $accept_clean

# saturation flag, sample side
# The result register's load (pi_done while neither the request nor the synchronized acknowledge is up)
# is formed again from its three registers, since synthesis merges it into the register's input logic.
set pi_done [register_pin u_power_iter.pi_done Q]
set request [register_pin u_cdc.res_req Q]
# The acknowledge synchronizer resets to 1, and synthesis keeps such a register inverted behind a
# reset flip-flop, so its Q pin gives the complement of the acknowledge.
set acknowledge_cell [register_cell u_cdc.u_res_ack_sync.q]
if {![string match {*_PP1_} [$acknowledge_cell getName]]} {
    error "eco: [$acknowledge_cell getName] is not the inverted register that the change expects"
}
set acknowledge_low [[$acknowledge_cell findITerm Q] getNet]
lassign [location_of [driver_of $request]] x y
# idle = request ? 0 : NOT acknowledge, with the multiplexer's other input tied low
set idle [new_net u_cdc.result_idle]
set gate [take_spare saturation sg13g2_mux2_1 $x $y]
join_pin $gate A0 $acknowledge_low
join_pin $gate S $request
join_pin $gate X $idle
set post [new_net u_cdc.result_load]
set gate [take_spare saturation sg13g2_and2_1 $x $y]
join_pin $gate A $pi_done
join_pin $gate B $idle
join_pin $gate X $post

# The flag and the carried bit sit beside the saturation detect at the output register, where out_sat
# arrives late in the cycle, and the early load enable is brought to them.
set out_sat [net_named u_combiner.out_sat]
set sample_reset [register_pin u_cdc.overrun_flag RESET_B]
lassign [location_of [driver_of $out_sat]] x y
set collect_flop [take_spare saturation sg13g2_sdfrbp_1 $x $y clk]
set collect [[$collect_flop findITerm Q] getNet]
set unseen [new_net u_cdc.sat_unseen]
set gate [take_spare saturation sg13g2_nor2_1 $x $y]
join_pin $gate A $collect
join_pin $gate B $out_sat
join_pin $gate Y $unseen
set collect_next [new_net u_cdc.sat_collect_next]
set gate [take_spare saturation sg13g2_nor2_1 $x $y]
join_pin $gate A $unseen
join_pin $gate B $post
join_pin $gate Y $collect_next
join_pin $collect_flop D $collect_next
join_pin $collect_flop RESET_B $sample_reset

set seen [new_net u_cdc.sat_seen]
set gate [take_spare saturation sg13g2_inv_1 $x $y]
join_pin $gate A $unseen
join_pin $gate Y $seen
set carry_flop [take_spare saturation sg13g2_sdfrbp_1 $x $y clk]
set result_sat [[$carry_flop findITerm Q] getNet]
set carry_next [new_net u_cdc.result_sat_next]
set gate [take_spare saturation sg13g2_mux2_1 $x $y]
join_pin $gate A0 $result_sat
join_pin $gate A1 $seen
join_pin $gate S $post
join_pin $gate X $carry_next
join_pin $carry_flop D $carry_next

# saturation flag, bus side
set done [register_pin u_ahb_regs.u_res_req_sync.q Q]
set clear [net_named u_ahb_regs.saturation_clear]
set bus_reset [register_pin u_ahb_regs.res_ack RESET_B]
lassign [location_of [driver_of $done]] x y
set done_flop [take_spare saturation sg13g2_sdfrbp_1 $x $y hclk]
set done_prev [[$done_flop findITerm Q] getNet]
join_pin $done_flop D $done
join_pin $done_flop RESET_B $bus_reset

set status_flop [take_spare saturation sg13g2_sdfrbp_1 $x $y hclk]
set status [[$status_flop findITerm Q] getNet]
set done_rise [new_net u_ahb_regs.done_rise]
set gate [take_spare saturation sg13g2_mux2_1 $x $y]
join_pin $gate A0 $done
join_pin $gate S $done_prev
join_pin $gate X $done_rise
set arrival [new_net u_ahb_regs.sat_arrival]
set gate [take_spare saturation sg13g2_and2_1 $x $y]
join_pin $gate A $done_rise
join_pin $gate B $result_sat
join_pin $gate X $arrival
set status_read_bit [new_net u_ahb_regs.sat_read]
set gate [take_spare saturation sg13g2_or2_1 $x $y]
join_pin $gate A $status
join_pin $gate B $arrival
join_pin $gate X $status_read_bit
set status_next [new_net u_ahb_regs.sat_status_next]
set gate [take_spare saturation sg13g2_mux2_1 $x $y]
join_pin $gate A0 $status_read_bit
join_pin $gate S $clear
join_pin $gate X $status_next
join_pin $status_flop D $status_next
join_pin $status_flop RESET_B $bus_reset

# STATUS bit 6 on the read data
# The A0 read multiplexer gives 0 on bit 6 for STATUS, so the bit is ORed in behind it.
set address {}
foreach bit {0 1 2 3 4 5} {
    lappend address [register_pin "u_ahb_regs.bus_address\[$bit\]" Q]
}
# The address decode sits by the bus address register, so that its nets stay short, and the OR by the pin.
set read_pin [$block findBTerm {ahb_hrdata[6]}]
lassign [location_of [driver_of [lindex $address 0]]] x y
set high_pair [new_net u_ahb_regs.status_address_high]
set gate [take_spare saturation sg13g2_nor2_1 $x $y]
join_pin $gate A [lindex $address 5]
join_pin $gate B [lindex $address 4]
join_pin $gate Y $high_pair
set middle_pair [new_net u_ahb_regs.status_address_middle]
set gate [take_spare saturation sg13g2_nor2_1 $x $y]
join_pin $gate A [lindex $address 3]
join_pin $gate B [lindex $address 2]
join_pin $gate Y $middle_pair
set upper [new_net u_ahb_regs.status_address_upper]
set gate [take_spare saturation sg13g2_and2_1 $x $y]
join_pin $gate A $high_pair
join_pin $gate B $middle_pair
join_pin $gate X $upper
set low_set [new_net u_ahb_regs.status_address_low_sat]
set gate [take_spare saturation sg13g2_and2_1 $x $y]
join_pin $gate A [lindex $address 0]
join_pin $gate B $status_read_bit
join_pin $gate X $low_set
set low [new_net u_ahb_regs.status_address_low]
set gate [take_spare saturation sg13g2_mux2_1 $x $y]
join_pin $gate A0 $low_set
join_pin $gate S [lindex $address 1]
join_pin $gate X $low
set status_read [new_net u_ahb_regs.status_sat_read]
set gate [take_spare saturation sg13g2_and2_1 $x $y]
join_pin $gate A $upper
join_pin $gate B $low
join_pin $gate X $status_read
lassign [location_of [driver_of [$read_pin getNet]]] x y
set gate [take_spare saturation sg13g2_or2_1 $x $y]
join_read_bit $read_pin $gate $status_read

# gates per change, flip-flops apart
set gate_limit [expr {[info exists ::env(A1_GATE_LIMIT)] ? $::env(A1_GATE_LIMIT) : 30}]
foreach change {clip_skip saturation} {
    set gates 0
    set flops 0
    foreach row $eco_record {
        lassign $row name inst master
        if {$name ne $change} {
            continue
        }
        if {$master eq $spare_flop} {
            incr flops
        } else {
            incr gates
        }
    }
    puts "eco: $change takes $gates spare gates and $flops spare flip-flops"
    if {$gates > $gate_limit} {
        error "eco: $change takes $gates spare gates, over the limit of $gate_limit"
    }
}
