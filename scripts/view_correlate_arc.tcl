# Read enable's new path in one timer, one extraction and one library order
# Prints the spare AO22's arcs from the shared input net, and one result line with the path's setup
# slack, the AO22's input pin, delay, input slew and load, so that runs of both timers can be set
# side by side. The path is the worst setup path of the functional mode at the slow corner through
# the cell that drives the packet buffer's read enable flop.

source flow/settings.tcl
set timer $::env(CORR_TIMER)
set label $::env(CORR_LABEL)
set spef $::env(CORR_SPEF)
set order $::env(CORR_LIB_ORDER)
set work $::env(CORR_WORK)
file mkdir $work

proc fail {text} {
    puts "view_correlate_arc: FAIL  $text"
    exit 1
}

# Read the kit
# The flow reads each flavour's files as SEQ, INVBUF, SIMPLE, AO, OA; the sign-off's timer reads them
# as AO, INVBUF, OA, SEQ, SIMPLE. The files are the same either way.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set libs $slow_libs
if {$order eq "signoff_order"} {
    set libs {}
    foreach flavour {RVT LVT SLVT} {
        foreach kind {AO INVBUF OA SEQ SIMPLE} {
            lappend libs {*}[lsearch -all -inline $slow_libs "*/asap7sc7p5t_${kind}_${flavour}_SS_*"]
        }
    }
    lappend libs {*}[lsearch -all -inline $slow_libs "*/fakeregfile_*"]
    if {[lsort $libs] ne [lsort $slow_libs]} {
        fail "the sign-off order does not hold the flow's files"
    }
} elseif {$order ne "flow_order"} {
    fail "unknown library order $order"
}
# The OpenROAD timer passes no clock edge through an ICG whose condition its case analysis makes
# false (the kit's SEQ files give the clock arcs of the ICG cells a when condition on ENA and SE), so
# it reads copies of the SEQ files without that condition, which make writes in CORR_SEQ_COPIES.
if {[info exists ::env(CORR_SEQ_COPIES)] && $::env(CORR_SEQ_COPIES) ne ""} {
    set libs [lmap lib $libs {
        if {[string match "*/asap7sc7p5t_SEQ_*" $lib]} {
            set copy $::env(CORR_SEQ_COPIES)/[file tail $lib]
            if {![file exists $copy]} { fail "$copy is missing" }
            set copy
        } else {
            set lib
        }
    }]
    puts "view_correlate_arc: SEQ libraries from $::env(CORR_SEQ_COPIES)"
}
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(CORR_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/frltx_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CORR_SETUP)] && $::env(CORR_SETUP) ne ""} {
    puts "view_correlate_arc: sourcing $::env(CORR_SETUP)"
    source $::env(CORR_SETUP)
}

# Read or make the parasitics
# "router" extracts in this session with the kit's rules, as the views did up to release 2.1, and
# writes the file for the other timer.
if {$spef eq "router"} {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $extraction_rules
    set spef $work/router.spef
    write_spef $spef
    puts "view_correlate_arc: wrote $spef"
}
if {![file exists $spef] || [file size $spef] == 0} {
    fail "$spef is missing or empty"
}
read_spef $spef

# Find the read enable flop and the cell that drives it
set flops [get_cells -quiet {u_packet_buffer.read_enable*}]
if {[llength $flops] != 1} {
    fail "[llength $flops] read enable flops found, 1 expected"
}
set data [get_pins -of_objects $flops -filter "name == D"]
set drivers [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter "direction == output"]
if {[llength $drivers] != 1} {
    fail "[llength $drivers] drivers of the read enable's D net, 1 expected"
}
set cell [get_cells -of_objects $drivers]
set name [get_full_name $cell]
set master [get_full_name [get_lib_cells -of_objects $cell]]
puts "view_correlate_arc: $label: $name is $master"

# Print the arcs from the pins of the shared input net
set shared {}
foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend shared $net [get_full_name $pin]
}
foreach {net pins} $shared {
    if {[llength $pins] < 2} continue
    puts "view_correlate_arc: $label: [join $pins { and }] share net $net"
    foreach pin $pins {
        puts "view_correlate_arc: arcs from $pin"
        report_dcalc -from [get_pins $pin] -to [get_pins -of_objects $cell -filter "direction == output"] -max -digits 4
    }
}

# Report the worst setup path through the cell and take its figures
sta::redirect_string_begin
report_checks -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay max \
    -fields {input_pins slew cap} -digits 4
set report [sta::redirect_string_end]
puts $report
set slack ""
regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack
set input ""
set in_slew ""
set delay ""
set load ""
set escaped [string map {. \\. [ \\[ ] \\] $ \\$} $name]
regexp -line "^\\s+(\[0-9.\]+)\\s+\[0-9.\]+\\s+\[0-9.\]+ \[v^\] $escaped/(\\w+) " $report -> in_slew input
regexp -line "^\\s+(\[0-9.\]+)\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s+\[0-9.\]+ \[v^\] $escaped/Y " $report -> load delay
foreach figure {slack input in_slew delay load} {
    if {[set $figure] eq ""} {
        fail "$label: no $figure read from the path report"
    }
}
puts [format "view_correlate_arc: RESULT %s timer=%s slack_ps=%s pin=%s in_slew_ps=%s load_ff=%s delay_ps=%s" \
    $label $timer $slack $input $in_slew $load $delay]
