# CHECK_ASYNC_INPUTS names the inputs that set_max_delay alone bounds, CHECK_LEGAL is 1 after detailed placement
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set async_inputs [expr {[info exists ::env(CHECK_ASYNC_INPUTS)] ? $::env(CHECK_ASYNC_INPUTS) : ""}]
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set faults 0

proc fault {text} {
    puts "FAULT $::mode: $text"
    incr ::faults
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_def $design
}
set block [ord::get_db_block]

# constraints that name nothing
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[regexp {^\[WARNING STA-\d+\]|^\[ERROR} $line]} { fault "constraints: $line" }
}

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay -no_input_delay
}
set heading ""
set names {}
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    set name [string trim $line]
    if {$name eq "" || ([string match "*missing set_input_delay*" $heading] && $name in $async_inputs)} continue
    dict lappend names $heading $name
}
dict for {heading found} $names {
    fault "[llength $found] listed under '$heading', such as [lrange $found 0 4]"
}

# macros: placed and fixed, inside the core, on the grid, R0 or MX, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { fault "macro $name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MX}} { fault "macro $name is oriented [$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fault "macro $name is off the manufacturing grid" }
}
foreach one $macros {
    foreach other $macros {
        if {[$one getName] >= [$other getName]} continue
        set a [$one getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [$one getName] and [$other getName] overlap"
        }
    }
}
if {[llength $macros] != 8} { fault "[llength $macros] macros, not 8" }
if {$legal} {
    if {[catch {check_placement -verbose} message]} { fault "placement: $message" }
}

# supply pins and grid
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
}
if {![llength $supplies]} { fault "no supply nets" }
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_pins] <= 10} { fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
        }
    }
}
if {$open_pins > 10} { fault "[expr {$open_pins - 10}] more supply pins are not connected" }
foreach net $supplies {
    if {[catch {check_power_grid -net $net} message]} { fault "grid $net: $message" }
}

puts "flow checks ($mode): $faults faults"
if {$faults} { exit 1 }
