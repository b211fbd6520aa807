# Checks of the hand-off views

# Read a whole file
proc read_text {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# List the signal ports of the block
proc signal_ports {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lappend names [$bterm getName]
    }
    return $names
}

# Stop on the first incomplete view
proc require {ok message} {
    if {!$ok} {
        error "views: $message"
    }
}

# List the drivers with loads that the parasitics miss
# Drivers whose outputs go nowhere, such as unused carry outputs, have no wire to annotate. A
# driver annotated only in part counts as missing.
proc unannotated_loads {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> count]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
        return [list "unreadable annotation report"]
    }
    set missing {}
    set listed 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        incr listed
        # A driver is a cell's output pin or the block's input port, whose name has no divider.
        if {[string first / $name] >= 0} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            set net [get_nets -quiet -of_objects [get_ports $name]]
        }
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter direction==input]
        set outputs [get_ports -quiet -of_objects $net -filter direction==output]
        if {[llength $loads] || [llength $outputs]} {
            lappend missing $name
        }
    }
    if {$listed != $count + $partial} {
        lappend missing "[expr {$count + $partial}] drivers counted but $listed listed"
    }
    return $missing
}

# Check the abstract, pin order, constraints and netlist
proc check_abstract_views {views modes} {
    set ports [signal_ports]
    set block [ord::get_db_block]

    # Match every port to a pin of the abstract
    set lef [read_text $views/frltx.lef]
    set lef_pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef]
    set lef_names [lmap {line name} $lef_pins {string map {\\ {}} $name}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        require [expr {$name in $lef_names}] "pin $name is missing from $views/frltx.lef"
    }
    require [regexp -line {^MACRO frltx$} $lef] "$views/frltx.lef has no macro frltx"
    puts "views: $views/frltx.lef has all [llength [$block getBTerms]] pins"

    # Match every signal port to one line of the pin order
    set order {}
    foreach line [split [read_text $views/frltx_pins.txt] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lappend order [lindex $line 3]
    }
    foreach name $ports {
        require [expr {[llength [lsearch -all -exact $order $name]] == 1}] \
            "pin $name is not listed once in $views/frltx_pins.txt"
    }
    require [expr {[llength $order] == [llength $ports]}] "$views/frltx_pins.txt lists pins that are not ports"
    puts "views: $views/frltx_pins.txt lists all [llength $ports] signal pins once"

    # Find the clocks in each mode's constraints
    set mode_clocks {func {frl_clk pix_clk apb_clk} capture {frl_clk pix_clk scan_clk} shift {scan_clk}}
    foreach mode $modes {
        set sdc [read_text $views/frltx_$mode.sdc]
        foreach clock [dict get $mode_clocks $mode] {
            require [regexp "create_clock -name $clock " $sdc] "$views/frltx_$mode.sdc does not create $clock"
        }
        puts "views: $views/frltx_$mode.sdc creates [dict get $mode_clocks $mode]"
    }

    # Match every port to a declaration of the netlist
    set netlist [read_text $views/frltx.v]
    require [regexp -line {^module frltx\M} $netlist] "$views/frltx.v has no module frltx"
    set declared {}
    foreach {line name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;} $netlist] {
        lappend declared $name
    }
    foreach name $ports {
        regsub {\[[0-9]+\]$} $name {} base
        require [expr {$base in $declared}] "port $name is not declared in $views/frltx.v"
    }
    puts "views: $views/frltx.v declares all [llength $ports] signal ports"
}

# Check one corner's port model and parasitics
proc check_timing_view {lib spef corner} {
    set ports [signal_ports]

    # Collect each pin group of the model with its arcs
    # A pin group's arcs run to the next pin or bus group.
    set text [read_text $lib]
    set arcs [dict create]
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            dict set arcs $pin {}
        } elseif {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
            set related_pin $related
        } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
            dict lappend arcs $pin "$type $related_pin"
        }
    }
    foreach name $ports {
        require [dict exists $arcs $name] "pin $name is missing from $lib"
    }

    # Require arcs on every port that the constraints time
    # A port with a finite slack has a budget, and a clock port needs its pulse width and tree delay.
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set clock_names [lmap clock [all_clocks] {get_name $clock}]
    set budgeted 0
    foreach name $ports {
        set port [get_ports $name]
        if {$name in $clock_ports} {
            set types [lmap arc [dict get $arcs $name] {lindex $arc 0}]
            require [expr {"min_pulse_width" in $types && "max_clock_tree_path" in $types}] \
                "clock pin $name has no pulse width or tree delay in $lib"
            continue
        }
        set slack [get_property $port slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e9} continue
        incr budgeted
        set clocked [lsearch -all -inline -regexp [dict get $arcs $name] " ([join $clock_names |])\$"]
        require [llength $clocked] "port $name has a budget but no clocked arc in $lib"
    }
    require [expr {$budgeted > 0}] "no port of $lib has a budget"
    puts "views: $lib has all [llength $ports] signal pins, and clocked arcs on all $budgeted ports with a budget"

    # Require every driven net in the parasitics
    set missing [unannotated_loads]
    require [expr {![llength $missing]}] "$spef leaves [llength $missing] loaded drivers unannotated: [lrange $missing 0 9]"
    set names {}
    set spef_text [read_text $spef]
    foreach {line index name} [regexp -all -inline -line {^\*([0-9]+)\s+(\S+)$} $spef_text] {
        dict set names $index [string map {\\ {}} $name]
    }
    set written {}
    foreach {line key} [regexp -all -inline -line {^\*D_NET\s+(\S+)} $spef_text] {
        set key [string trimleft $key *]
        dict set written [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}] 1
    }
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} continue
        incr nets
        require [dict exists $written [string map {\\ {}} [$net getName]]] "net [$net getName] is missing from $spef"
    }
    puts "views: $spef annotates every driver and holds all $nets routed signal nets at the $corner corner"
}
