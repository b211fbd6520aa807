# Floorplan and scan check

source flow/settings.tcl
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "check_floorplan: pass  $name: $detail"
        incr passed
    } else {
        puts "check_floorplan: FAIL  $name: $detail"
        incr failed
    }
}

# Read the layout
# A checkpoint of the flow is read as it stands, a DEF with the kit's LEF.
set layout $::env(CHECK_LAYOUT)
puts "check_floorplan: reading $layout"
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Check the outline
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - 1.6) <= 0.02}] [format "core %.2f x %.2f um, %.3f to 1" $core_width $core_height $aspect]

# Check the utilisation
# Cells, taps and macros over the core, which the routed block must bring to the specification's
# 52%. On the pass that sized the core, the tree trial and hold repair added 1.4 points after
# placement, and the buffer allowance keeps 1.0 point more for repair after routing. A placed
# figure over 50.6% therefore ends past 52% before routing, and one under 49.0% stays more than
# half a point short of it after routing.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilisation [expr {$utilisation >= 0.490 && $utilisation <= 0.506}] \
    [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2), 49.0%% to 50.6%% allowed" [expr {100 * $utilisation}] $cell_area $macro_area]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_(line|packet)_buffer.*gen_ram\\?\[(\d+)\\?\]} [$inst getName] -> buffer index]} {
        dict set macros ${buffer}_buffer.$index $inst
    }
}
verdict macro_count [expr {[dict size $macros] == 10}] "[dict size $macros] register files found"

# Check orientation and rows
# Every macro is mirrored, so its pins face east, and each row is flush with its core edge in the
# order of the settings. Both rows start near the same x, with one macro and its channel to each
# pitch. A row counts as flush while it stands less than one M4 track pitch inside its edge, the
# step by which the floorplan puts the macro pins on tracks. A macro counts as on pitch while it
# stands a whole number of sites, fewer than eight, off its place, the steps by which the floorplan
# keeps the M5 tracks clear of its pins.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set site_step [expr {round($site_width * $dbu)}]
set pitch [expr {round(([[[dict get $macros line_buffer.0] getMaster] getWidth] / double($dbu) + $macro_channel) / $site_width) * $site_width * $dbu}]
set row_start [[[dict get $macros [lindex $north_row_order 0]] getBBox] xMin]
foreach {row order} [list north $north_row_order south $south_row_order] {
    set column 0
    foreach key $order {
        if {![dict exists $macros $key]} {
            verdict "row $row" 0 "$key missing"
            continue
        }
        set inst [dict get $macros $key]
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        verdict "orientation $key" [expr {$orientation eq "MY"}] "$orientation"
        if {$row eq "north"} {
            set gap [expr {[$core yMax] - [$box yMax]}]
        } else {
            set gap [expr {[$box yMin] - [$core yMin]}]
        }
        set flush [expr {$gap >= 0 && $gap < $m4_pitch}]
        set offset [expr {round([$box xMin] - $row_start - $column * $pitch)}]
        set pitched [expr {abs($offset) < 8 * $site_step && $offset % $site_step == 0}]
        verdict "row $key" [expr {$flush && $pitched}] \
            [format "%s row at x %.2f um, flush %d, on pitch %d" $row [expr {[$box xMin] / double($dbu)}] $flush $pitched]
        incr column
    }
}

# Check the M5 tracks beside the macro pins
# The next M5 track east of each macro's M4 pins must lie within the clearance window, so that a
# via the router lands there keeps its M4 enclosure on the pin and clear of the rail ends. The pin
# edge is taken for a mirrored macro, as the orientation check above requires.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
foreach {m5_origin m5_count m5_step} [$m5_grid getGridPatternX 0] break
lassign $macro_pin_track_clearance low high
dict for {key macro} $macros {
    set edge ""
    foreach mterm [[$macro getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                set edge [expr {[[$macro getBBox] xMax] - [$box xMin]}]
                break
            }
        }
        break
    }
    if {$edge eq ""} {
        verdict "pin tracks $key" 0 "no M4 signal pin"
        continue
    }
    set clearance [expr {($m5_origin - $edge) % $m5_step}]
    verdict "pin tracks $key" [expr {$clearance >= round($low * $dbu) && $clearance <= round($high * $dbu)}] \
        [format "next M5 track %d nm east of the pins at x %.3f um, %d to %d nm allowed" $clearance \
        [expr {$edge / double($dbu)}] [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
}

# Check halos and channels
# No standard cell may enter a macro's halo, and each macro's channel carries a soft blockage.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {key macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                puts "check_floorplan: [$inst getName] lies in the halo of $key"
            }
        }
    }
}
verdict halos [expr {$intruders == 0}] "$intruders cells inside a macro halo"
set channels 0
dict for {key macro} $macros {
    set box [$macro getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] >= [$box xMax] && [$area xMin] <= [$box xMax] + 2 * $halo &&
            [$area yMin] == [$box yMin] && [$area yMax] == [$box yMax]} {
            incr channels
            break
        }
    }
}
verdict channels [expr {$channels == [dict size $macros]}] "$channels of [dict size $macros] channels blocked"

# Find a port's side
proc side {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return none
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

# Check pin sides
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(phy_|frl_)} $name]} {
        set want east
    } elseif {[regexp {^(vid_|pkt_|pix_)} $name]} {
        set want west
    } else {
        set want north
    }
    if {[side $name] ne $want} {
        lappend wrong "$name on [side $name]"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports on the wrong side [lrange $wrong 0 4]"

# Check lane order
# South to north, lane by lane, twelve data bits and then the enable, with the link clock and
# reset between lanes 1 and 2.
proc pin_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
set expected {}
for {set lane 0} {$lane < 4} {incr lane} {
    if {$lane == 2} {
        lappend expected frl_clk frl_rst_n
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend expected "phy_data\[[expr {12 * $lane + $bit}]\]"
    }
    lappend expected "phy_lane_en\[$lane\]"
}
set in_order 1
set last -1
foreach name $expected {
    if {[side $name] ne "east"} {
        set in_order 0
        break
    }
    set y [pin_y $name]
    if {$y <= $last} {
        set in_order 0
        puts "check_floorplan: $name is out of lane order"
    }
    set last $y
}
verdict lane_order $in_order "[llength $expected] east pins"

# Check routing layers
# Signals route on M2 to M7, and supply pins stand on M9.
set top [[$tech findLayer M7] getRoutingLevel]
set high_signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} {
                    incr high_signals
                }
            }
        }
    }
}
verdict signal_layers [expr {$high_signals == 0 && [$block getMaxRoutingLayer] <= $top}] \
    "$high_signals signal pins above M7, top routing level [$block getMaxRoutingLayer]"
set supply_pins {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    lappend supply_pins "$name [lsort -unique $layers]"
    verdict "supply_pins $name" [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] "[lsort -unique $layers]"
}

# Find a clock pin's tree
proc tree_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return none
}

# Find the next chain element
# Look through the buffers that repair may have put on a chain's net for a scan input, a lockup
# latch or a scan output port.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            return [list flop $inst]
        }
        if {$pin eq "D" && [string match DLL* $master]} {
            return [list latch $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [chain_next [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Trace the scan chains
# Each chain runs from scan_in through SI and QN pins, and lockup latches, to scan_out.
set lengths {}
set chained {}
set chain_faults 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set previous ""
    set ending ""
    set latched 0
    while {$net ne "NULL" && $net ne ""} {
        lassign [chain_next $net] kind next
        if {$kind eq "port"} {
            set ending $next
            break
        }
        if {$kind eq ""} {
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            set net [[$next findITerm Q] getNet]
            continue
        }
        if {[dict exists $chained [$next getName]]} {
            incr chain_faults
            puts "check_floorplan: [$next getName] is in two chains"
            break
        }
        dict set chained [$next getName] $chain
        if {$previous ne "" && [tree_root [$previous findITerm CLK]] ne [tree_root [$next findITerm CLK]] && !$latched} {
            incr chain_faults
            puts "check_floorplan: chain $chain crosses trees at [$next getName] without a lockup latch"
        }
        set latched 0
        set previous $next
        incr count
        set net [[$next findITerm QN] getNet]
    }
    if {$ending ne "scan_out\[$chain\]"} {
        incr chain_faults
        puts "check_floorplan: chain $chain ends at '$ending'"
    }
    if {$previous ne "" && [regexp {sync_q\\?\[0\\?\]} [$previous getName]]} {
        incr chain_faults
        puts "check_floorplan: chain $chain ends on the synchroniser stage [$previous getName]"
    }
    lappend lengths $count
}
set total [tcl::mathop::+ {*}$lengths]
set mean [expr {$total / double($scan_chains)}]
set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean : 1}]
set worst [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1}]
verdict scan_chains [expr {$chain_faults == 0 && $total > 0}] "$scan_chains chains, $total flops, $chain_faults faults"
verdict scan_balance [expr {$worst <= $scan_balance}] [format "lengths %d to %d, %.2f%% from the mean" \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $worst}]]

# Check every scan flop is chained
set scan_enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $chained [$inst getName]]} {
        incr loose
    }
}
verdict scan_coverage [expr {$loose == 0}] "$loose scan flops in no chain"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
