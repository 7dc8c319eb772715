# arguments: work folder, mutant name, top module, folder of the mutated copy (holding rtl/), RTL files
lassign $argv work name top copy
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set budget [expr {[info exists ::env(EQCHECK_BUDGET_S)] ? $::env(EQCHECK_BUDGET_S) : 1800}]
set threads [expr {[info exists ::env(EQCHECK_THREADS)] ? $::env(EQCHECK_THREADS) : 4}]
set cell_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_library $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc run_logged {log args} {
    if {[catch {exec {*}$args > $log 2>@1}]} {
        puts stderr [exec tail -n 20 $log]
        error "[lindex $args 0] failed, see $log"
    }
}

# The checker refuses inputs that lie in its working folder or behind a symbolic link.
file delete -force $work
file mkdir $work/in $work/synth
set work [file dirname [file normalize $work/in]]
set mutated [lmap path $sources { file join $copy $path }]

# reference of the unchanged RTL, and synthesis of the mutated copy with its stages as hints
set removed [expr {$top eq "cwe" ? {--remove-port scan_out} : {}}]
run_logged $work/ref.log gatesyn ref --top $top --lib $cell_library --lib $sram_library -I rtl {*}$removed \
    --findings $work/in/ref.v.findings -o $work/in/ref.v {*}$sources
if {![file exists $work/in/ref.v.boxes]} { write_text $work/in/ref.v.boxes "" }
if {$top eq "cwe"} {
    run_logged $work/synth/synth.log gatesyn tools/synth.tcl $work/synth - {*}$mutated
    set netlist $work/synth/cwe_synth.v
    set clocks {clk, hclk}
    set resets {rst_n: 0, hresetn: 0}
} else {
    set netlist $work/synth/$top.v
    run_logged $work/synth/synth.log gatesyn --top $top --lib $cell_library --lib $sram_library \
        --lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
        --threads $threads --same-polarity --registers keep --dont-use sg13g2_sdf* --dont-use sg13g2_dl* \
        --dont-use sg13g2_lgcp_1 --dont-use sg13g2_slgcp_1 --stages $work/synth/stages -o $netlist \
        -I rtl {*}$mutated
    set clocks clk
    set resets {rst_sync_n: 0}
}
file copy $work/synth/stages $work/in/hints

# scan_out is tied low in the RTL, so it goes from both sides as in equiv.tcl
set text [read_text $netlist]
if {$top eq "cwe"} {
    set header_end [string first ";" $text [string first "module cwe" $text]]
    set header [string range $text 0 $header_end]
    regsub -all {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $header "" header
    set body [string range $text $header_end+1 end]
    if {![regsub {output\s+(\[7:0\]\s+)?scan_out\s*;} $body {wire \1scan_out;} body]} {
        error "$netlist declares no output scan_out"
    }
    set text $header$body
}
write_text $work/in/net.v $text

# Both designs start from the reset of every domain. Registers that no reset sets power up alike in
# both, because the claim is about one chip with and without the change.
set job [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \['$cell_library', '$sram_library'\]" \
    "mode: reset" \
    "reset: {$resets}" \
    "reset_cycles: 4" \
    "unset_registers: coupled" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \[$clocks\]" \
    "hints: \['in/hints'\]" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    "threads: $threads" \
    "budget_wall_s: $budget"]
if {$top eq "cwe"} {
    lappend job "constants: {scan_en: 0, test_mode: 0}" "control_rule: off"
}
write_text $work/job.yaml [join $job \n]\n

cd $work
set started [clock seconds]
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
set seconds [expr {[clock seconds] - $started}]
switch -- $code {
    0 { set result proven }
    1 { set result "NOT EQUIVALENT" }
    default { set result undecided }
}
puts "mutant $name ($top): $result after $seconds s, report in $work"
exit [expr {$code == 0 ? 0 : ($code == 1 ? 1 : 2)}]
