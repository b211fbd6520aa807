# Hand-off constraints on the hand-off netlist

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set figures $::env(CHECK_FIGURES)
file delete -force $figures
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "view_check_constraints: PASS  $name: $detail"
        incr passed
    } else {
        puts "view_check_constraints: FAIL  $name: $detail"
        incr failed
    }
}

# Require one input file
proc require_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        verdict "read $::mode $::corner" 0 "$path is missing or empty"
        puts "view_check_constraints: $::passed passed, $::failed failed"
        exit 1
    }
}

# Read the hand-off views alone
# Only the kit's libraries come from outside the views. The typical libraries are the slow ones
# renamed, as the timing view's own session reads them.
foreach key {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    require_file $::env($key)
}
puts "view_check_constraints: timing $::env(CHECK_NETLIST) in $mode mode at the $corner corner"
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design frltx
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# List what the constraints leave untimed
# A port that lacks a budget on either side is listed too. Inputs that drive nothing start no path,
# though the timer lists them once they have a budget with a reference pin. They are reported and
# let pass, and every other entry fails.
with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -no_clock -multiple_clock -loops -generated_clocks}
set header ""
set untimed {}
set idle {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
        set header [string trim $line]
        continue
    }
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        lappend idle $name
        continue
    }
    lappend untimed "$name ($header)"
}
if {[llength $idle]} {
    puts "view_check_constraints: inputs that drive nothing: [join $idle {, }]"
}
set listed [join [lrange $untimed 0 5] {, }]
if {[llength $untimed] > 6} {
    append listed " and [expr {[llength $untimed] - 6}] more"
}
verdict "constrained $mode $corner" [expr {![llength $untimed]}] \
    "[llength $untimed] untimed endpoints, clocks or loops [expr {[llength $untimed] ? "($listed)" : ""}]"

# Record the worst slacks
set slacks {}
foreach side {max min} {
    with_output_to_variable report {report_worst_slack -$side -digits 4}
    if {![regexp "worst slack $side (\\S+)" $report -> slack] || ![string is double -strict $slack]} {
        verdict "slack $mode $corner" 0 "unread worst $side slack: [string trim $report]"
        set slack NONE
    }
    lappend slacks $slack
}
set output [open $figures w]
puts $output [list $mode $corner {*}$slacks]
close $output
puts "view_check_constraints: worst setup slack [lindex $slacks 0] ps, worst hold slack [lindex $slacks 1] ps"

puts "view_check_constraints: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
