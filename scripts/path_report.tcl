# Limiting paths of the routed block

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Read the routed block at one corner
puts "path_report: reading $::env(CHECK_LAYOUT) at the $corner corner in $mode mode"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/frltx_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Report one path, or fail when none is found
proc report_worst {title kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts "path_report: FAIL  no path for $title"
        exit 1
    }
    puts "path_report: $title"
    report_checks -path_delay $kind -group_path_count 1 -fields {fanout cap slew} -digits 1 {*}$args
}

# Find the macros and their pins
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
if {[llength $macros] != 10} {
    puts "path_report: FAIL  [llength $macros] register files found, 10 expected"
    exit 1
}
set read_data [get_pins -of_objects $macros -filter "direction == output"]
set write_inputs [get_pins -of_objects $macros -filter "direction == input"]
set unpacker [get_cells -hierarchical u_unpacker.*]

# Report the worst path of each kind
if {$mode eq "shift"} {
    report_worst "worst hold path of each path group" min
    report_worst "worst setup path of each path group" max
} else {
    foreach clock {frl_clk pix_clk apb_clk} {
        if {[llength [get_clocks -quiet $clock]]} {
            report_worst "worst setup path, $clock" max -path_group $clock
        }
    }
    report_worst "worst setup path from the register files' read data into the unpacker" max \
        -through $read_data -to $unpacker
    report_worst "worst hold path from the register files' read data" min -through $read_data
    report_worst "worst setup path into the register files" max -to $write_inputs
    report_worst "worst hold path into the register files" min -to $write_inputs
    report_worst "worst hold path of each path group" min
}
puts "path_report: done"
