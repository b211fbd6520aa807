# Layout picture geometry

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write one box in um
proc box_line {kind name box} {
    set scale [expr {1.0 / $::dbu}]
    return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
        [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

# Find a clock port behind a chain of buffers
proc port_behind {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^(frl|pix|apb)_clk$} [$bterm getName] -> domain]} {
                return $domain
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Find the clock root of a register
# The walk goes up through the tree's buffers, inverters and clock gates to a clock port or a
# clock controller. The APB clock's test multiplexer is a plain gate, found by its clock input.
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [string map {_clk {}} [$bterm getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[regexp {^u_occ_(frl|pix)} [$inst getName] -> domain]} {
            return $domain
        }
        foreach candidate [$inst getITerms] {
            if {![$candidate isInputSignal]} continue
            set domain [port_behind [$candidate getNet]]
            if {$domain ne ""} {
                return $domain
            }
        }
        set iterm NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq "NULL"} {
            return none
        }
    }
    return none
}

# Classify the cells
# Registers take the domain of their clock. Other cells are drawn as logic, clock tree or filler.
set output [open $::env(PICTURE_GEOMETRY) w]
puts $output [box_line die frltx [$block getDieArea]]
puts $output [box_line core frltx [$block getCoreArea]]
set counts [dict create]
set spare_boxes [dict create]
set gate_marks {}
set used_marks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $output [box_line macro [$inst getName] $box]
        continue
    }
    set kind logic
    set cell [$master getName]
    if {[regexp {^(spare_[a-z]+_clk_[0-9]+)_} [$inst getName] -> group]} {
        set kind spare
        foreach iterm [$inst getITerms] {
            if {![string match TIE* $cell] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getITerms]] > 1} {
                set kind spare_used
                lappend used_marks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[dict exists $spare_boxes $group]} {
            lassign [dict get $spare_boxes $group] left bottom right top
            dict set spare_boxes $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        } else {
            dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } elseif {[string match {*_[rw]clk_gate.u_icg} [$inst getName]]} {
        set kind macro_gate
        lappend gate_marks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        set kind filler
    } elseif {[$master isSequential]} {
        set clock NULL
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set clock $iterm
            }
        }
        set kind [expr {$clock eq "NULL" ? "latch" : "[clock_domain $clock]_register"}]
    } elseif {[regexp {^(clkbuf|clkload|clock_)} [$inst getName]] || [regexp {^ICG} $cell]} {
        set kind clock
    }
    dict incr counts $kind
    puts $output [box_line $kind - $box]
}

# Frame the spare groups, the spares in use and the macro clock gates
# Each is a few cells wide, so each gets a frame 1.5 um out from its cells.
proc frame_line {kind name corners} {
    set margin [expr {1.5 * $::dbu}]
    lassign $corners left bottom right top
    set scale [expr {1.0 / $::dbu}]
    return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {($left - $margin) * $scale}] \
        [expr {($bottom - $margin) * $scale}] [expr {($right + $margin) * $scale}] [expr {($top + $margin) * $scale}]]
}
dict for {group corners} $spare_boxes {
    puts $output [frame_line spare_group $group $corners]
}
foreach corners $gate_marks {
    puts $output [frame_line gate_mark - $corners]
}
foreach corners $used_marks {
    puts $output [frame_line used_mark - $corners]
}

# Write the signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $output [box_line pin [$bterm getName] $box]
        }
    }
}
close $output
dict for {kind count} $counts {
    puts "picture: $count $kind cells"
}
puts "picture: wrote $::env(PICTURE_GEOMETRY)"
