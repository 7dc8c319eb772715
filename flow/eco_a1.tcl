source [file join [file dirname [info script]] settings.tcl]
source $::env(PNR_ROUTER_OPTIONS)
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(A1_BASE)/final.odb
define_scenes
set_estimate_rc [scene_corners]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_cells [llength [$block getInsts]]

# spares, taken nearest to a point
# A spare gate is free while its output drives nothing, and a spare flip-flop while its D is still tied.
# Its dont_touch is lifted for the new connections and set again afterwards, so that no later repair
# resizes or removes it.
set spare_cells {}
proc take_spare {change master x y {clock ""}} {
    global dbu spare_cells
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        if {[lsearch -exact $spare_cells $inst] >= 0} {
            continue
        }
        set data [$inst findITerm D]
        if {$data ne "NULL"} {
            set busy [expr {![string match spare_*_low [[$data getNet] getName]] || [clock_port $inst] ne $clock}]
        } else {
            set busy 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set busy 1
                }
            }
        }
        if {$busy} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx / double($dbu) - $x) + abs($sy / double($dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free $master left"
    }
    lappend spare_cells $best
    lappend ::eco_record [list $change [$best getName] $master $clock [format %.0f $best_distance]]
    $best setDoNotTouch 0
    return $best
}

# The OR goes ahead of the pin's output buffer, which keeps driving the pin.
proc join_read_bit {pin gate status_read} {
    set buffer [[driver_of [$pin getNet]] getInst]
    set input ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set read_sat [new_net u_ahb_regs.read_data_sat_6]
    join_pin $gate A [$input getNet]
    join_pin $gate B $status_read
    join_pin $gate X $read_sat
    join_pin $buffer [[$input getMTerm] getName] $read_sat
}

# the spare-cell map of A1 is A0's, with the used spares listed in the change record
write_spare_map $out/spares.csv

global_route -start_incremental
source [file join [file dirname [info script]] eco_a1_patch.tcl]

# spares in use keep their dont_touch
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
if {[llength [$block getInsts]] != $start_cells} {
    error "eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# no net of the change over the fanout limit
foreach net [lsort -unique $joined] {
    if {[load_count $net] > 8} {
        error "eco: [$net getName] drives [load_count $net] loads after the change, over the fanout limit of 8"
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
if {[info exists ::env(A1_STOP_AT_GLOBAL)]} {
    estimate_parasitics -global_routing
    report_scenes
    exit
}
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $out/eco_drc.rpt {*}$route_options
check_antennas -report_file $out/antenna.rpt

# record of the change
set file [open $out/eco_a1.csv w]
puts $file "change,instance,cell,clock,distance_um"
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
