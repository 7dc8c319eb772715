# power of the clock trees of a routed database by level, from an instance power table of the same layout;
# exit 1 when an input does not read or the table lacks a cell of a tree
set database $::env(TREE_DB)
set table_file $::env(TREE_TABLE)
set clocks [expr {[info exists ::env(TREE_CLOCKS)] ? $::env(TREE_CLOCKS) : {clk hclk}}]
set buffer_cells {sg13g2_buf* sg13g2_inv* sg13g2_dlygate*}
set gate_cells {sg13g2_*lgcp*}

proc fail {message} {
    puts "clock_tree_power: FAIL, $message"
    exit 1
}

proc plain {name} {
    string map {\\ {}} $name
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

foreach path [list $database $table_file] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# instance table
set handle [open $table_file]
set header [split [gets $handle] \t]
set columns {instance cell internal_w switching_w leakage_w total_w}
foreach column $columns {
    if {[lsearch -exact $header $column] < 0} {
        fail "$table_file has no column $column"
    }
}
set positions [lmap column $columns {lsearch -exact $header $column}]
set power [dict create]
set number 1
while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
        fail "$table_file:$number does not read: [string range $line 0 79]"
    }
    lassign [lmap position $positions {lindex $fields $position}] name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value] || $value < 0} {
            fail "$table_file:$number does not read: [string range $line 0 79]"
        }
    }
    dict set power $name [list $internal $switching $total]
}
close $handle

read_db $database
set block [ord::get_db_block]

# Each cell of a tree takes the number of tree cells between its port and itself as its level, and a cell
# below a clock gate counts as gated. The gates and the sinks form rows of their own.
proc walk {net clock level gated} {
    global buffer_cells gate_cells rows seen
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[matches $master $gate_cells] && $pin eq "CLK"} {
            set row [list $clock gates]
            set below 1
        } elseif {[matches $master $buffer_cells]} {
            set row [list $clock [expr {$gated ? "gated level $level" : "level $level"}]]
            set below $gated
        } else {
            set sink [expr {[[$inst getMaster] isBlock] ? "macro sinks" : $gated ? "gated sinks" : "sinks"}]
            dict lappend rows [list $clock $sink] $name $master
            continue
        }
        dict lappend rows $row $name $master
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                walk [$output getNet] $clock [expr {$level + 1}] $below
            }
        }
    }
}

set rows [dict create]
set seen [dict create]
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no clock port $clock in $database"
    }
    walk [$port getNet] $clock 0 0
}

# rows in tree order: levels, gates, gated levels, then the sinks
proc row_order {row} {
    lassign $row clock level
    set rank [dict get {level 0 gates 1 {gated level} 2 sinks 3 {gated sinks} 4 {macro sinks} 5} \
        [regsub { [0-9]+$} $level {}]]
    set depth [expr {[string is integer -strict [lindex $level end]] ? [lindex $level end] : 0}]
    format "%s %d %03d" $clock $rank $depth
}
set order [lsort -command {apply {{a b} {string compare [row_order $a] [row_order $b]}}} [dict keys $rows]]

set missing {}
set totals [dict create]
puts [format "clock_tree_power: %-5s %-16s %6s %12s %13s %9s  %s" clock level cells internal_mW switching_mW total_mW masters]
foreach row $order {
    lassign $row clock level
    set sums {0.0 0.0 0.0}
    set masters [dict create]
    foreach {name master} [dict get $rows $row] {
        if {![dict exists $power $name]} {
            lappend missing $name
            continue
        }
        set sums [lmap sum $sums value [dict get $power $name] {expr {$sum + $value}}]
        dict incr masters $master
    }
    set kinds [lmap master [lsort [dict keys $masters]] {format "%s x%d" $master [dict get $masters $master]}]
    lassign $sums internal switching total

    # The table gives each instance's power whole, so the clock pins of the flip-flops are summed as their
    # internal power, which also holds what their data pins take.
    if {$level in {sinks {gated sinks}}} {
        dict lappend totals $clock-sinks $internal
    } elseif {$level ne "macro sinks"} {
        dict lappend totals $clock-tree $total
    }
    puts [format "clock_tree_power: %-5s %-16s %6d %12.3f %13.3f %9.3f  %s" $clock $level \
        [expr {[llength [dict get $rows $row]] / 2}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$total * 1e3}] [join $kinds {, }]]
}
foreach clock $clocks {
    set tree [expr {[dict exists $totals $clock-tree] ? [tcl::mathop::+ {*}[dict get $totals $clock-tree]] : 0.0}]
    set sinks [expr {[dict exists $totals $clock-sinks] ? [tcl::mathop::+ {*}[dict get $totals $clock-sinks]] : 0.0}]
    puts [format "clock_tree_power: %s tree cells %.3f mW, internal power of the flip-flops %.3f mW" $clock \
        [expr {$tree * 1e3}] [expr {$sinks * 1e3}]]
}
if {[llength $missing]} {
    fail "the table lacks [llength $missing] of the cells of the trees: [lrange $missing 0 4]"
}
puts "clock_tree_power: PASS"
