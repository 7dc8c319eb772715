# One corner a session, since with several loaded the fast corner takes slow delays.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(PATHS_CORNER)
set database $::env(PATHS_DB)
set record $::env(PATHS_RECORD)
set moved_pins $::env(PATHS_PINS)
set csv $::env(PATHS_CSV)
set sign_off [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]

# sign-off's extraction where it exists, the change stage's own otherwise
set spef $::env(PATHS_SIGNOFF_SPEF)/[dict get $sign_off $corner]
if {![file exists $spef]} {
    set spef $::env(PATHS_OWN_SPEF)/$corner.spef
}
foreach path [list $database $record $moved_pins $spef $sdc_file] {
    if {![file exists $path]} {
        puts "eco_paths: cannot read $path"
        exit 2
    }
}
puts "eco_paths: $corner corner on $spef"

if {$corner eq "slow"} {
    set libs $slow_libs
    set check setup
    set delay max
} else {
    set libs $fast_libs
    set check hold
    set delay min
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

proc fail {message} {
    puts "eco_paths: $message"
    exit 2
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    fail "[$inst getName] has no output"
}

# the worst path of the check through or into a pin
proc worst_path {how pin} {
    global delay
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 $how $pin]
    if {![llength $paths]} {
        fail "no timed path $how [get_full_name $pin]"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# objects: name, kind, option of the path search, pin
set objects {}
set file [open $record]
gets $file
while {[gets $file line] >= 0} {
    set spare [lindex [split $line ,] 1]
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        fail "the record names $spare, which the layout does not hold"
    }
    lappend objects [list $spare spare -through [output_pin $inst]]
}
close $file
if {![llength $objects]} {
    fail "the record $record lists no spare"
}
foreach register {u_delay_line.valid_a[0] u_delay_line.valid_b[0] u_delay_line.clip_a u_delay_line.clip_b} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] cells for the register $register"
    }
    lappend objects [list $register lookup -to [get_pins [[lindex $found 0] getName]/D]]
}
set file [open $moved_pins]
gets $file
set moved 0
while {[gets $file line] >= 0} {
    lassign [split $line ,] instance cell pin
    set found [get_pins -quiet $instance/$pin]
    if {![llength $found]} {
        fail "no pin $instance/$pin"
    }
    lappend objects [list [string map {\\ ""} $instance]/$pin moved_pin -through $found]
    incr moved
}
close $file
if {!$moved} {
    fail "the list $moved_pins names no moved pin"
}

# delay of a spare's stage on a path, from its input pin to the next cell's pin, cell and output wire
proc hop_delay {path spare} {
    set start ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match "$spare/*" $name]} {
            if {$start eq ""} {
                set start [get_property $point arrival]
            }
        } elseif {$start ne ""} {
            return [format %.4f [expr {[get_property $point arrival] - $start}]]
        }
    }
    fail "the worst path through $spare does not pass its pins"
}

set out [open $csv w]
puts $out "object,kind,corner,check,slack_ns,startpoint,endpoint,hop_ns"
set negative 0
foreach object $objects {
    lassign $object name kind how pin
    set path [worst_path $how $pin]
    set slack [get_property $path slack]
    if {$slack < 0} {
        incr negative
    }
    set hop [expr {$kind eq "spare" ? [hop_delay $path $name] : ""}]
    puts $out [join [list $name $kind $corner $check [format %.4f $slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $hop] ,]
}
close $out
if {$negative} {
    puts "eco_paths: $negative of [llength $objects] $check slacks are negative at the $corner corner"
    exit 1
}
puts "eco_paths: [llength $objects] $check slacks at the $corner corner, none negative"
