source [file join [file dirname [info script]] settings.tcl]

read_db $out/5_spares.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock domain of each scan flop, traced back through buffers and clock gates to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', not from clk or hclk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set clk_count [llength [dict get $flops clk]]
set hclk_count [llength [dict get $flops hclk]]
puts "scan_stitch: $clk_count clk and $hclk_count hclk scan flops"

# chains per domain, the split that keeps lengths closest
set best {}
for {set hclk_chains 1} {$hclk_chains < $scan_chain_count} {incr hclk_chains} {
    set clk_chains [expr {$scan_chain_count - $hclk_chains}]
    set longest [expr {max(ceil(double($clk_count) / $clk_chains), ceil(double($hclk_count) / $hclk_chains))}]
    set shortest [expr {min(floor(double($clk_count) / $clk_chains), floor(double($hclk_count) / $hclk_chains))}]
    set spread [expr {$longest - $shortest}]
    if {$best eq "" || $spread < [lindex $best 0]} {
        set best [list $spread $clk_chains $hclk_chains]
    }
}
lassign $best spread clk_chains hclk_chains

# order by location: vertical slices, then a serpentine over rows of flops in each slice
proc slice_chains {entries chains} {
    set entries [lsort -real -index 1 $entries]
    set count [llength $entries]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set slice [lsort -real -index 2 [lrange $entries $first $last]]
        set ordered {}
        set band 0
        set row {}
        set row_top ""
        foreach entry $slice {
            set y [lindex $entry 2]
            if {$row_top ne "" && $y > $row_top + 20.0} {
                set row [lsort -real -index 1 $row]
                if {$band % 2} {
                    set row [lreverse $row]
                }
                set ordered [concat $ordered $row]
                set row {}
                set row_top ""
                incr band
            }
            if {$row_top eq ""} {
                set row_top $y
            }
            lappend row $entry
        }
        set row [lsort -real -index 1 $row]
        if {$band % 2} {
            set row [lreverse $row]
        }
        lappend result [lreverse [concat $ordered $row]]
    }
    return $result
}

# a flop whose reset pin is driven by logic rather than a tie cell
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 0
    }
    set net [$reset getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return [expr {$net ne "NULL"}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc gated_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match *slgcp* [[[$driver getInst] getMaster] getName]]}
}

# Whether every flop that feeds a flop's data, through logic alone, has a reset and an ungated clock, and no
# SRAM output reaches it. The search gives up, and the flop does not qualify, past the budget of cells.
proc reset_fed {inst budget} {
    set seen [dict create [$inst getName] 1]
    set queue [list [$inst findITerm D]]
    while {[llength $queue]} {
        set input [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$input getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {[dict exists $seen [$cell getName]]} {
                continue
            }
            dict set seen [$cell getName] 1
            if {[dict size $seen] > $budget} {
                return 0
            }
            set master [[$cell getMaster] getName]
            if {[$cell findITerm CLK] ne "NULL" && [$cell findITerm Q] ne "NULL"} {
                if {![has_reset $cell] || [gated_clock $cell]} {
                    return 0
                }
            } elseif {[string match RM_* $master] || [string match *slgcp* $master]} {
                return 0
            } else {
                foreach pin [$cell getITerms] {
                    if {[$pin isInputSignal]} {
                        lappend queue $pin
                    }
                }
            }
        }
    }
    return 1
}

# A chain never ends on a synchronizer. It ends on a flop with a reset, so that scan_out is known from the
# reset on, and the tail should stay known in functional operation too. A reset flop that loads data from
# registers without a reset every cycle turns unknown again in a four-state simulation once the reset ends.
# The tail is therefore the nearest flop fed by reset flops alone, or, in a chain without one, the nearest
# reset flop that loads only under an enable (named $_DFFE_ by synthesis), which keeps its reset value
# until its first load. The tail trades places with that flop.
proc safe_tail {chain} {
    global scan_sync_patterns scan_tail_budget
    foreach rule {fed enabled} {
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $chain $index 0]
            set name [$inst getName]
            set synchronizer 0
            foreach pattern $scan_sync_patterns {
                if {[string match $pattern $name]} {
                    set synchronizer 1
                }
            }
            if {$synchronizer || ![has_reset $inst]} {
                continue
            }
            if {$rule eq "fed" && [reset_fed $inst $scan_tail_budget]} {
                break
            }
            if {$rule eq "enabled" && [string match {*$_DFFE_*} $name]} {
                break
            }
        }
        if {$index >= 0} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds no reset flop outside the synchronizers that can end it"
    }
    set tail [lindex $chain $index]
    puts "scan_stitch: tail [$inst getName] ($rule)"
    return [concat [lreplace $chain $index $index] [list $tail]]
}

set chains {}
foreach chain [slice_chains [dict get $flops clk] $clk_chains] {
    lappend chains [list clk [safe_tail $chain]]
}
foreach chain [slice_chains [dict get $flops hclk] $hclk_chains] {
    lappend chains [list hclk [safe_tail $chain]]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan_q]
        $q connect $net
    }
    return $net
}

# stitch
set map [open $out/scan_chains.csv w]
puts $map "chain,position,instance,clock"
set index 0
foreach chain $chains {
    lassign $chain clock members
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set position 0
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        puts $map "$index,$position,[$inst getName],$clock"
        incr position
    }

    # the scan output was tied low until now
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tied getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
    }
    $scan_out connect $net
    puts "scan_stitch: chain $index on $clock, [llength $members] flops, ends at [[lindex $members end 0] getName]"
    incr index
}
close $map

write_db $out/6_scan_stitch.odb
