# Stage checks

# Fail on unjoined supply pins
# The grid's own check needs cells on their rows, so it waits for legal placement.
proc check_supplies {stage {legal 1}} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is not joined"
                incr open
            }
        }
    }
    if {$legal} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
    if {$open} {
        error "$stage: $open supply pins are not joined"
    }
    puts "$stage: every supply pin is joined"
}

# Fail on unconstrained endpoints
# Once port budgets take a reference pin on the tree, the timer also lists input ports that drive
# nothing, though no path starts there. Those are dropped, and every other entry fails.
proc check_constraints {stage} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
    set groups {}
    set header ""
    foreach line [split [string trim $text] \n] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set header $line
            dict set groups $header {}
            continue
        }
        set name [string trim $line]
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [get_property $port direction] eq "input" &&
            ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            puts "$stage: input $name drives nothing"
            continue
        }
        dict lappend groups $header $name
    }
    set faults 0
    dict for {header names} $groups {
        if {![llength $names]} continue
        puts $header
        foreach name $names {
            puts "  $name"
        }
        incr faults [llength $names]
    }
    if {$faults} {
        error "$stage: the constraints leave endpoints or registers untimed"
    }
    puts "$stage: every endpoint is constrained"
}

# Fail on an illegal macro
# A macro must lie inside the core on the placement grid, overlap no other macro and be fixed.
proc check_macros {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "$stage: macro $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "$stage: macro $name is off the manufacturing grid"
            incr faults
        }
        if {![$inst isFixed]} {
            puts "$stage: macro $name is not fixed"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "$stage: macros $name and $other overlap"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} {
        error "$stage: $faults macro faults"
    }
    puts "$stage: [expr {[llength $boxes] / 2}] macros are legal"
}
