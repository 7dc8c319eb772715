source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
define_scenes
set_estimate_rc [scene_corners]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set ::clock_tree_built 1
read_constraints

# slack of each clk endpoint in the scene where its kind binds: setup at the slow corner, hold at the fast one
set checks {setup func_slow max hold func_fast min}
set endpoint_count 4000
proc endpoint_slacks {scene delay} {
    global endpoint_count
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -path_group clk -format end \
            -group_path_count $endpoint_count -endpoint_path_count 1 -digits 4
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
            dict set slacks $endpoint $slack
        }
    }
    if {![dict size $slacks]} {
        error "no clk endpoint reported in $scene ($delay)"
    }
    return $slacks
}

proc read_all {source} {
    global checks readings
    foreach {kind scene delay} $checks {
        dict set readings $source $kind [endpoint_slacks $scene $delay]
    }
}

# the same routed layout read three ways
estimate_parasitics -placement
read_all placement
estimate_parasitics -global_routing
read_all global
extract_corners $::env(ESTIMATE_OUT)
read_all extracted

# How much better each estimate reads an endpoint than its extraction, over the endpoints that lie within a
# nanosecond of the worst extracted slack (setup) or within 0.2 ns of it (hold). A repair stage on that
# estimate needs a margin of about the high end of this to leave those endpoints met once extracted.
foreach {kind scene delay} $checks {
    set extracted [dict get $readings extracted $kind]
    set worst [tcl::mathfunc::min {*}[dict values $extracted]]
    set window [expr {$kind eq "setup" ? 1.0 : 0.2}]
    puts [format "estimate_errors: %-5s worst extracted %.4f ns, endpoints within %.1f ns of it" $kind $worst $window]
    foreach source {placement global} {
        set estimate [dict get $readings $source $kind]
        set errors {}
        dict for {endpoint slack} $extracted {
            if {$slack <= $worst + $window && [dict exists $estimate $endpoint]} {
                lappend errors [expr {[dict get $estimate $endpoint] - $slack}]
            }
        }
        if {[llength $errors] < 10} {
            error "only [llength $errors] $kind endpoints found in both readings"
        }
        set errors [lsort -real $errors]
        set count [llength $errors]
        puts [format "estimate_errors: %-5s %-9s worst %.4f, %4d endpoints, better by median %+.4f, 90%% %+.4f, 95%% %+.4f, most %+.4f" \
            $kind $source [tcl::mathfunc::min {*}[dict values $estimate]] $count \
            [lindex $errors [expr {$count / 2}]] [lindex $errors [expr {int(0.90 * ($count - 1))}]] \
            [lindex $errors [expr {int(0.95 * ($count - 1))}]] [lindex $errors end]]
    }
}
