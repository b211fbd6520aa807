# Macro clock gate checks

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "macro_gating: PASS  $name: $detail"
        incr passed
    } else {
        puts "macro_gating: FAIL  $name: $detail"
        incr failed
    }
}

# Read the routed block at one corner
puts "macro_gating: reading $::env(CHECK_LAYOUT) at the $corner corner with $::env(CHECK_SDC)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Require the extracted wires on every loaded net
source flow/view_checks.tcl
set missing [unannotated_loads]
verdict "parasitics $corner" [expr {![llength $missing]}] \
    "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

# Find the gate of each macro clock pin
set gates {}
set ungated {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
        set iterm [$inst findITerm $name]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match $macro_clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
            lappend ungated "[$inst getName]/$name"
            continue
        }
        lappend gates [[$driver getInst] getName] "[$inst getName]/$name"
    }
}
verdict "gates $corner" [expr {[llength $gates] == 40 && ![llength $ungated]}] \
    "[expr {[llength $gates] / 2}] macro clock pins behind a gate, 20 expected, [llength $ungated] without [lrange $ungated 0 3]"

# Time each gate's enable at the full clock rate
# The functional constraints time both fast clocks at their full rate. Each enable must be checked
# against the gate's own clock, and a check that the timer does not make counts as a failure.
foreach side {setup hold} {
    set worst ""
    set faults {}
    foreach {gate pin_name} $gates {
        set clocks [lmap found [get_property [get_pins $pin_name] clocks] {get_full_name $found}]
        set clock [lindex [lsearch -all -inline -regexp $clocks {^(frl|pix)_clk$}] 0]
        set pin [get_pins $gate/ENA]
        set slack [get_property $pin [dict get {setup slack_max hold slack_min} $side]]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
            lappend faults "$gate untimed"
            continue
        }
        set path [find_timing_paths -to $pin -path_delay [dict get {setup max hold min} $side]]
        set captured [get_full_name [get_property $path endpoint_clock]]
        if {$captured ne $clock} {
            lappend faults "$gate checked against $captured"
            continue
        }
        puts [format "macro_gating: %s %s %s %s: slack %.1f ps on %s" $gate $side $corner $pin_name $slack $clock]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $gate $clock]
        }
    }
    if {$worst eq ""} {
        verdict "gate enables $side $corner" 0 "no gate enable was timed"
        continue
    }
    report_checks -to [get_pins [lindex $worst 1]/ENA] -path_delay [dict get {setup max hold min} $side] -format full_clock
    verdict "gate enables $side $corner" [expr {[lindex $worst 0] >= 0 && ![llength $faults]}] \
        [format "worst slack %.1f ps at %s on %s, %d faults %s" {*}$worst [llength $faults] [lrange $faults 0 3]]
}

puts "macro_gating: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
