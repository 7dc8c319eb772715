source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(A1_NETLIST_BASE)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the spares that the layout change took, in the order that the edits ask for them
set records {}
set file [open $::env(A1_RECORD)]
gets $file
while {[gets $file line] >= 0} {
    lappend records [split $line ,]
}
close $file
set next_record 0

# Each spare is made as the layout has it: named after it, with its inputs on its group's tie cells and a
# flip-flop on the clock port of its tree, so that the equivalence check pairs the two netlists by name.
proc tie_net {group level} {
    global db block
    set net [$block findNet spare_${group}_$level]
    if {$net ne "NULL"} {
        return $net
    }
    set net [odb::dbNet_create $block spare_${group}_$level]
    set kind [expr {$level eq "low" ? "lo" : "hi"}]
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_tie$kind] spare_${group}_tie$kind]
    [$cell findITerm L_[string toupper $kind]] connect $net
    return $net
}

proc take_spare {change master x y {clock ""}} {
    global db block records next_record spare_flop
    lassign [lindex $records $next_record] taken_change name taken_master taken_clock
    incr next_record
    if {$taken_change ne $change || $taken_master ne $master} {
        error "eco: the layout took $taken_master for $taken_change where the netlist asks for $master for $change"
    }
    regexp {^spare_(\d+)_} $name -> group
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "RESET_B"} {
            $iterm connect [tie_net $group high]
        } elseif {$pin eq "CLK"} {
            $iterm connect [[$block findBTerm $taken_clock] getNet]
        } else {
            $iterm connect [tie_net $group low]
        }
    }
    if {$master eq $spare_flop} {
        [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_scan_q]
    }
    lappend ::eco_record [list $change $name $master $taken_clock 0]
    return $inst
}

# The OR goes between the bit's driver and the pin.
proc join_read_bit {pin gate status_read} {
    set driver [driver_of [$pin getNet]]
    set read_a0 [new_net u_ahb_regs.read_data_a0_6]
    set read_net [$pin getNet]
    join_pin [$driver getInst] [[$driver getMTerm] getName] $read_a0
    join_pin $gate A $read_a0
    join_pin $gate B $status_read
    join_pin $gate X $read_net
}

source [file join [file dirname [info script]] eco_a1_patch.tcl]
if {$next_record != [llength $records]} {
    error "eco: the netlist took $next_record spares and the layout [llength $records]"
}

write_verilog $::env(A1_NETLIST_OUT)
