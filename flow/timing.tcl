# both modes at the slow and the fast corner, for every stage behind placement
proc define_scenes {} {
    global slow_libs fast_libs
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
}

# The constraints are read again whenever the tree changes, because the port budgets count from the mean
# clock arrival at the registers.
proc read_constraints {} {
    global sdc_file
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $::env(PNR_SHIFT_SDC)
}

proc report_scenes {} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach delay {max min} {
            puts "scene $scene, $delay"
            report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1
        }
    }
}

# latency of a clock pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at $pin in $scene"
    }
    expr {($early + $late) / 2.0}
}

# clock pins of the flip-flops that a net reaches through buffers
proc data_loads {net} {
    set pins {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
            lappend pins [$inst getName]/CLK
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set pins [concat $pins [data_loads [$output getNet]]]
                }
            }
        }
    }
    return $pins
}

# clock pins of the flip-flops that take an SRAM's read data
proc read_flop_clocks {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set pins [concat $pins [data_loads [$iterm getNet]]]
        }
    }
    if {![llength $pins]} {
        error "no read flip-flop found on [$inst getName]/A_DOUT"
    }
    return $pins
}

# sram clock arrival, then the earliest and the latest arrival at its read flip-flops
proc sram_clock_arrivals {inst scene} {
    set arrivals [lmap pin [read_flop_clocks $inst] {clock_arrival $pin $scene}]
    list [clock_arrival [$inst getName]/A_CLK $scene] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}

proc sram_instances {} {
    global sram_cell
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_cell} {
            lappend found $inst
        }
    }
    return $found
}

# Each SRAM clock must not arrive later than the clock of the flip-flops that take its read data.
proc report_sram_clocks {scene} {
    set late_srams 0
    foreach inst [sram_instances] {
        lassign [sram_clock_arrivals $inst $scene] sram earliest latest count
        set status ok
        if {$sram > $earliest} {
            set status LATE
            incr late_srams
        }
        puts [format "sram clock %-36s %s sram %.3f read flops %.3f to %.3f (%d) %s" \
            [$inst getName] $scene $sram $earliest $latest $count $status]
    }
    return $late_srams
}

proc move_clock_pin {pin net} {
    set old_net [$pin getNet]
    set old_name [$old_net getName]
    $pin disconnect
    $pin connect $net
    if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
        odb::dbNet_destroy $old_net
    }
    puts "sram clock [[$pin getInst] getName] moved from $old_name to [$net getName]"
}

# lead of an SRAM clock over its earliest read flip-flop, at the slow and the fast corner
proc sram_clock_leads {inst} {
    set leads {}
    foreach scene {func_slow func_fast} {
        lassign [sram_clock_arrivals $inst $scene] sram earliest
        lappend leads [expr {$earliest - $sram}]
    }
    return $leads
}

# a net of the clk tree that the port reaches through buffers and an even number of inverters alone
proc ungated_clock {net} {
    set inverters 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "clk"} {
                    return [expr {$inverters % 2 == 0}]
                }
            }
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            incr inverters
        } elseif {![string match sg13g2_buf* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# nets of the clk tree with room below the fanout limit, driven within reach of a point, whose driver leads
# the given slow and fast arrivals, the latest first
proc clock_feeds {x y reach margin slow_limit fast_limit exclude} {
    global cts_cluster_size
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set feeds {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $exclude
            || [llength [$net getITerms]] - 1 >= $cts_cluster_size} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![ungated_clock $net]} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach * $dbu} {
            continue
        }
        set output [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set slow [clock_arrival $output func_slow]
        if {$slow_limit - $slow >= $margin && $fast_limit - [clock_arrival $output func_fast] >= 0.0} {
            dict set feeds [$net getName] $slow
        }
    }
    lmap {name arrival} [lsort -stride 2 -index 1 -real -decreasing $feeds] {set name}
}

# An SRAM clock that leads its earliest read flip-flop by less than the margin at the slow corner, or trails
# it at the fast one, is fed from another net of the tree, driven by a buffer within reach of the SRAM clock
# pin. The latest of them that still leads is taken, because each step earlier costs hold delay on every SRAM
# input. Where no net within reach leads, the pin gets a buffer of its own, fed from twice the reach, so that
# the long wire does not slow the edge at the pin. The margin applies to the slow corner alone, where the read
# data is timed.
proc feed_sram_clocks {margin reach estimate} {
    global sram_clock_buffer
    set block [ord::get_db_block]
    set moved 0
    foreach inst [sram_instances] {
        lassign [sram_clock_leads $inst] slow_lead fast_lead
        if {$slow_lead >= $margin && $fast_lead >= 0.0} {
            continue
        }
        set clock_pin [$inst findITerm A_CLK]
        set box [$clock_pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set earliest {}
        foreach scene {func_slow func_fast} {
            lappend earliest [lindex [sram_clock_arrivals $inst $scene] 1]
        }
        set name [string map {. _} [$inst getName]]_clock
        set buffer [$block findInst ${name}_buffer]
        if {$buffer ne "NULL"} {
            set feed_pin [$buffer findITerm A]
            set feeds [clock_feeds $pin_x $pin_y [expr {2 * $reach}] $margin {*}$earliest [$feed_pin getNet]]
        } else {
            set feed_pin $clock_pin
            set feeds [clock_feeds $pin_x $pin_y $reach $margin {*}$earliest [$clock_pin getNet]]
        }
        if {![llength $feeds] && $buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
            $buffer setLocation $pin_x $pin_y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            set feed_net [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $net
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $feed_net
            set feed_pin [$buffer findITerm A]
            set feeds [clock_feeds $pin_x $pin_y [expr {2 * $reach}] $margin {*}$earliest $feed_net]
            puts "sram clock [$inst getName] gets its own buffer ${name}_buffer"
            incr moved
        }
        foreach name $feeds {
            move_clock_pin $feed_pin [$block findNet $name]
            estimate_parasitics $estimate
            incr moved
            lassign [sram_clock_leads $inst] slow_lead fast_lead
            if {$slow_lead >= $margin && $fast_lead >= 0.0} {
                break
            }
        }
        puts [format "sram clock %s leads by %.3f ns slow, %.3f ns fast, %d feeds" \
            [$inst getName] $slow_lead $fast_lead [llength $feeds]]
    }
    return $moved
}
