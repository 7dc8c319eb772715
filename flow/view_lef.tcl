source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEW_OUT)
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abstract with every used layer closed
set closed_lef $views/$top.closed.lef
write_abstract_lef -bloat_occupied_layers $closed_lef

# Closed layers cover the pins, and the chip's router then finds no access to them. Each pin shape, grown by
# one pitch of its layer, is therefore cut out of the obstruction on that layer.
set holes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grow [$layer getPitch]
            dict lappend holes [$layer getName] [list \
                [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
}

# rectangles of the die outside the holes, swept band by band from the south edge
proc open_rectangles {die holes} {
    lassign $die x0 y0 x1 y1
    set ys [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        lappend ys [expr {max($y0, min($y1, $hy0))}] [expr {max($y0, min($y1, $hy1))}]
    }
    set ys [lsort -integer -unique $ys]
    set started {}
    set rectangles {}
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set blocked {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 < $yb && $hy1 > $ya} {
                lappend blocked [list [expr {max($x0, $hx0)}] [expr {min($x1, $hx1)}]]
            }
        }
        set free {}
        set x $x0
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span bx0 bx1
            if {$bx0 > $x} {
                lappend free [list $x $bx0]
            }
            set x [expr {max($x, $bx1)}]
        }
        if {$x < $x1} {
            lappend free [list $x $x1]
        }
        set next {}
        foreach span $free {
            dict set next $span [expr {[dict exists $started $span] ? [dict get $started $span] : $ya}]
        }
        dict for {span start} $started {
            if {![dict exists $next $span]} {
                lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $ya]
            }
        }
        set started $next
    }
    dict for {span start} $started {
        lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $rectangles
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set input [open $closed_lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $views/$top.lef w]
puts $output "# written by flow/view_lef.tcl"
set in_obstruction 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
        set in_obstruction 0
    } elseif {$in_obstruction} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            puts $output $line
            set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
            foreach rectangle [open_rectangles $die_box $layer_holes] {
                puts $output "     RECT  [join [lmap value $rectangle {format %.3f [expr {double($value) / $dbu}]}]] ;"
            }
        } elseif {![regexp {^\s*RECT\s} $line]} {
            error "unexpected obstruction line: $line"
        }
        continue
    }
    puts $output $line
}
close $output
file delete $closed_lef
