# Abstract against the routed layout

source flow/settings.tcl
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "view_check_abstract: PASS  $name: $detail"
        incr passed
    } else {
        puts "view_check_abstract: FAIL  $name: $detail"
        incr failed
    }
}

# Show a few names of a long list
proc some {names} {
    if {![llength $names]} {
        return none
    } elseif {[llength $names] > 6} {
        return "[join [lrange $names 0 5] {, }] and [expr {[llength $names] - 6}] more"
    }
    return [join $names {, }]
}

# Read the routed layout
set def $::env(CHECK_DEF)
set lef $::env(CHECK_LEF)
set order $::env(CHECK_PINS)
puts "view_check_abstract: reading $def"
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]

# Convert microns to database units
proc units {value} {
    return [expr {round($value * $::dbu)}]
}

# Find the edge of a box and its position along that edge
# The box and the outline are in database units, with the outline's lower left corner at 0 0.
proc edge_of {xmin ymin xmax ymax width height} {
    if {$xmin <= 0} {
        return [list west [expr {($ymin + $ymax) / 2}]]
    } elseif {$xmax >= $width} {
        return [list east [expr {($ymin + $ymax) / 2}]]
    } elseif {$ymax >= $height} {
        return [list north [expr {($xmin + $xmax) / 2}]]
    } elseif {$ymin <= 0} {
        return [list south [expr {($xmin + $xmax) / 2}]]
    }
    return [list none 0]
}

# Collect the layout's pins relative to the die corner
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
                [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
    }
    dict set layout_pins $name [dict create type [$bterm getSigType] direction [$bterm getIoType] shapes $shapes]
}
puts [format "view_check_abstract: %s has %d pins, die %.3f x %.3f um" $def [dict size $layout_pins] \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

# Read the abstract
# Every line must be one that an abstract holds, so a statement this reader does not know fails.
if {![file exists $lef] || [file size $lef] == 0} {
    verdict "lef read" 0 "$lef is missing or empty"
    puts "view_check_abstract: $passed passed, $failed failed"
    exit 1
}
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set state top
set unparsed {}
set macros {}
set size {}
set origin {0 0}
set abstract_pins [dict create]
set obstructions {}
set layer ""
set number 0
foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
    if {![llength $words] || [string match #* [lindex $words 0]]} continue
    set keyword [lindex $words 0]
    switch -- $state {
        top {
            if {$keyword in {VERSION BUSBITCHARS DIVIDERCHAR}} continue
            if {$keyword eq "UNITS"} {
                set state units
            } elseif {$keyword eq "MACRO" && [llength $words] == 2} {
                set macro [lindex $words 1]
                lappend macros $macro
                set state macro
            } elseif {$words eq {END LIBRARY}} {
                set state done
            } else {
                lappend unparsed $number
            }
        }
        units {
            if {$keyword eq "DATABASE" && [lindex $words 1] eq "MICRONS"} {
                if {[lindex $words 2] != $dbu} {
                    lappend unparsed $number
                }
            } elseif {$words eq {END UNITS}} {
                set state top
            } else {
                lappend unparsed $number
            }
        }
        macro {
            if {$keyword in {FOREIGN CLASS SYMMETRY SITE}} continue
            if {$keyword eq "SIZE" && [lindex $words 2] eq "BY"
                && [string is double -strict [lindex $words 1]] && [string is double -strict [lindex $words 3]]} {
                set size [list [units [lindex $words 1]] [units [lindex $words 3]]]
            } elseif {$keyword eq "ORIGIN" && [string is double -strict [lindex $words 1]]
                && [string is double -strict [lindex $words 2]]} {
                set origin [list [units [lindex $words 1]] [units [lindex $words 2]]]
            } elseif {$keyword eq "PIN" && [llength $words] == 2} {
                set pin [lindex $words 1]
                if {[dict exists $abstract_pins $pin]} {
                    lappend unparsed $number
                }
                dict set abstract_pins $pin [dict create direction "" use "" shapes {}]
                set state pin
            } elseif {$keyword eq "OBS"} {
                set layer ""
                set state obstruction
            } elseif {$words eq [list END $macro]} {
                set state top
            } else {
                lappend unparsed $number
            }
        }
        pin {
            if {$keyword eq "DIRECTION"} {
                dict set abstract_pins $pin direction [lindex $words 1]
            } elseif {$keyword eq "USE"} {
                dict set abstract_pins $pin use [lindex $words 1]
            } elseif {$keyword eq "SHAPE"} {
                continue
            } elseif {$keyword eq "PORT"} {
                set layer ""
                set state port
            } elseif {$words eq [list END $pin]} {
                set state macro
            } else {
                lappend unparsed $number
            }
        }
        port - obstruction {
            if {$keyword eq "LAYER" && [lindex $words 2] eq ";"} {
                set layer [lindex $words 1]
            } elseif {$keyword eq "RECT" && $layer ne "" && [llength $words] == 6
                && [lindex $words 5] eq ";" && [string is double -strict [lindex $words 1]]} {
                set box [list $layer]
                foreach {x y} [lrange $words 1 4] {
                    lappend box [expr {[units $x] + [lindex $origin 0]}] [expr {[units $y] + [lindex $origin 1]}]
                }
                if {$state eq "port"} {
                    dict set abstract_pins $pin shapes [linsert [dict get $abstract_pins $pin shapes] end $box]
                } else {
                    lappend obstructions $box
                }
            } elseif {$words eq {END}} {
                set state [expr {$state eq "port" ? "pin" : "macro"}]
            } else {
                lappend unparsed $number
            }
        }
        done {
            lappend unparsed $number
        }
    }
}
if {$state ne "done"} {
    lappend unparsed "end of file in state $state"
}
verdict "lef read" [expr {![llength $unparsed] && $macros eq {frltx} && [llength $size] == 2}] \
    "macros {$macros}, [dict size $abstract_pins] pins, [llength $obstructions] obstruction shapes, unread lines [some $unparsed]"

# Compare the outline
# ORIGIN moves the abstract's shapes into the placement frame, so a written ORIGIN is applied to
# every shape above and the outline is then 0 0 to SIZE.
if {[llength $size] == 2} {
    lassign $size width height
} else {
    set width 0
    set height 0
}
verdict size [expr {$width == $die_width && $height == $die_height}] \
    [format "SIZE %.3f x %.3f um with ORIGIN %.3f %.3f, die %.3f x %.3f um with its lower left corner at %.3f %.3f" \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
        [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}] \
        [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] \
        [expr {$die_x / double($dbu)}] [expr {$die_y / double($dbu)}]]

# Match the pin names
set missing {}
foreach name [dict keys $layout_pins] {
    if {![dict exists $abstract_pins $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $abstract_pins] {
    if {![dict exists $layout_pins $name]} {
        lappend extra $name
    }
}
verdict "pin names" [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $layout_pins] layout pins, missing from the abstract: [some $missing], only in the abstract: [some $extra]"

# Read the pin order
set listed [dict create]
set unread {}
if {[file exists $order]} {
    set channel [open $order]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
        if {[llength $line] == 4 && [lindex $line 0] in {north east south west}
            && [string is double -strict [lindex $line 1]] && ![dict exists $listed [lindex $line 3]]} {
            dict set listed [lindex $line 3] [list [lindex $line 0] [units [lindex $line 1]] [lindex $line 2]]
        } else {
            lappend unread $line
        }
    }
    close $channel
} else {
    lappend unread "$order is missing"
}
verdict "pin order read" [expr {![llength $unread] && [dict size $listed]}] \
    "[dict size $listed] pins listed, unread lines: [some $unread]"

# Compare the layout's signal pins with the pin order
# A position may differ by one database unit, the rounding of a pin's centre.
set wrong {}
set signal 0
dict for {name pin} $layout_pins {
    if {[dict get $pin type] in {POWER GROUND}} continue
    incr signal
    set shapes [dict get $pin shapes]
    if {[llength $shapes] != 1 || ![dict exists $listed $name]} {
        lappend wrong "$name ([llength $shapes] shapes)"
        continue
    }
    lassign [lindex $shapes 0] layer xmin ymin xmax ymax
    lassign [edge_of $xmin $ymin $xmax $ymax $die_width $die_height] edge position
    lassign [dict get $listed $name] listed_edge listed_position listed_layer
    if {$edge ne $listed_edge || abs($position - $listed_position) > 1 || $layer ne $listed_layer} {
        lappend wrong "$name ($edge [expr {$position / double($dbu)}] $layer)"
    }
}
verdict "pin order" [expr {![llength $wrong] && $signal == [dict size $listed]}] \
    "$signal signal pins of the layout, [dict size $listed] listed, differing: [some $wrong]"

# Compare the abstract's signal pins with the pin order
set wrong {}
set reasons [dict create]
set offsets [dict create]
foreach name [dict keys $listed] {
    if {![dict exists $abstract_pins $name]} continue
    set pin [dict get $abstract_pins $name]
    set shapes [dict get $pin shapes]
    lassign [dict get $listed $name] listed_edge listed_position listed_layer
    if {[llength $shapes] != 1} {
        lappend wrong "$name ([llength $shapes] shapes)"
        dict incr reasons shapes
        continue
    }
    lassign [lindex $shapes 0] layer xmin ymin xmax ymax
    lassign [edge_of $xmin $ymin $xmax $ymax $width $height] edge position
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [dict get $layout_pins $name direction]]
    set faults {}
    if {$edge ne $listed_edge} {
        lappend faults edge
    } elseif {abs($position - $listed_position) > 1} {
        lappend faults position
        dict incr offsets [expr {($position - $listed_position) / double($dbu)}]
    }
    if {$layer ne $listed_layer} {
        lappend faults layer
    }
    if {[dict get $pin direction] ne $direction || [dict get $pin use] ne "SIGNAL"} {
        lappend faults direction
    }
    if {[llength $faults]} {
        set found [format "%s %.3f %s" $edge [expr {$position / double($dbu)}] $layer]
        if {$edge eq "none"} {
            set found [format "no edge, centre %.3f %.3f %s" [expr {($xmin + $xmax) / 2.0 / $dbu}] \
                [expr {($ymin + $ymax) / 2.0 / $dbu}] $layer]
        }
        set expected [format "%s %.3f %s" $listed_edge [expr {$listed_position / double($dbu)}] $listed_layer]
        lappend wrong "$name ($found, listed $expected)"
        puts "view_check_abstract: pin $name differs in [join $faults {, }]: $found in the abstract, $expected listed"
        foreach fault $faults {
            dict incr reasons $fault
        }
    }
}
set detail "[dict size $listed] listed pins, [llength $wrong] differing"
if {[llength $wrong]} {
    append detail " in " [join [lmap {reason count} $reasons {format "%s %d" $reason $count}] {, }]
    if {[dict size $offsets]} {
        set shifts [lmap {offset count} $offsets {format "%g um (%d pins)" $offset $count}]
        append detail ", shifted along their edge by " [join $shifts {, }]
    }
    append detail ": [some $wrong]"
}
verdict "pin placement" [expr {![llength $wrong]}] $detail

# Compare the supply pins shape by shape
set wrong {}
set supplies 0
dict for {name pin} $layout_pins {
    set type [dict get $pin type]
    if {$type ni {POWER GROUND}} continue
    incr supplies
    if {![dict exists $abstract_pins $name]} continue
    set abstract [dict get $abstract_pins $name]
    set abstract_shapes [lsort [dict get $abstract shapes]]
    set layout_shapes [lsort [dict get $pin shapes]]
    if {$abstract_shapes ne $layout_shapes || [dict get $abstract use] ne $type} {
        lappend wrong "$name ([llength $abstract_shapes] shapes in the abstract, [llength $layout_shapes] in the layout,\
            first {[lindex $abstract_shapes 0]} against {[lindex $layout_shapes 0]} in database units)"
    }
}
verdict "supply pins" [expr {$supplies > 0 && ![llength $wrong]}] \
    "$supplies supply pins, differing in layer, shape or use: [some $wrong]"

# Check that the obstructions cover the core on every signal layer
# The core is split at every edge of the layer's shapes, and the centre of each piece must lie
# in one of them.
set core_box [list [expr {[$core xMin] - $die_x}] [expr {[$core yMin] - $die_y}] \
    [expr {[$core xMax] - $die_x}] [expr {[$core yMax] - $die_y}]]
lassign $core_box core_xmin core_ymin core_xmax core_ymax
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes {}
    foreach box $obstructions {
        if {[lindex $box 0] eq $layer} {
            lappend boxes [lrange $box 1 4]
        }
    }
    set xs [list $core_xmin $core_xmax]
    set ys [list $core_ymin $core_ymax]
    foreach box $boxes {
        lassign $box xmin ymin xmax ymax
        foreach x [list $xmin $xmax] {
            if {$x > $core_xmin && $x < $core_xmax} {
                lappend xs $x
            }
        }
        foreach y [list $ymin $ymax] {
            if {$y > $core_ymin && $y < $core_ymax} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set covered 1
    for {set i 1} {$i < [llength $xs] && $covered} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys] && $covered} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach box $boxes {
                lassign $box xmin ymin xmax ymax
                if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
                    set inside 1
                    break
                }
            }
            set covered $inside
        }
    }
    if {!$covered} {
        lappend open_layers $layer
    }
}
verdict obstructions [expr {![llength $open_layers]}] \
    [format "core %.3f %.3f %.3f %.3f um, layers M1 to M7 not covered: %s" \
        {*}[lmap value $core_box {expr {$value / double($dbu)}}] [some $open_layers]]

puts "view_check_abstract: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
