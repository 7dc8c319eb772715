# The flip-flop of frame_clip, a cell of C0's layout, is moved by a site as the change starts its incremental
# route, which lies between the placement that the change stage reads first and the one that it checks at
# the end.
proc move_cell {command operation} {
    if {[lsearch -exact $command -start_incremental] < 0} {
        return
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string first {u_snap_in.frame_clip$} [$inst getName]] == 0} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + round(0.48 * [$block getDefUnits])}] $y
            puts "move_cell: [$inst getName] moved from $x $y by one site"
            return
        }
    }
    error "move_cell: no flip-flop of frame_clip"
}
trace add execution global_route enter move_cell
