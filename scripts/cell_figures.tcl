# Cell share and outline

source flow/settings.tcl
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "cell_figures: PASS  $name: $detail"
        incr passed
    } else {
        puts "cell_figures: FAIL  $name: $detail"
        incr failed
    }
}

# Read the layout
set layout $::env(CHECK_LAYOUT)
puts "cell_figures: reading $layout"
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
set dbu [$block getDbUnitsPerMicron]

# Count the cells by threshold voltage
# Fill, decap and tap cells carry no logic, so they are left out of the count.
set cells 0
set slvt 0
set lvt 0
set cell_area 0.0
set macro_area 0.0
set physical 0
set kinds [dict create]
set spares 0
set spare_ties 0
set spare_groups [dict create]
set spares_free [dict create]
set spares_used [dict create]
set used_spares {}
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]

    # Count spare cells apart
    # Every input of a free spare must come from a tie cell, but for the flip-flop's clock, which
    # must share a leaf of its domain's tree with working flops behind the clock controller. A spare
    # that an ECO uses drives logic, and none of its inputs may still be tied or open.
    if {[regexp {^spare_([a-z]+_clk)_([0-9]+)_} [$inst getName] -> domain group]} {
        set cell_area [expr {$cell_area + $area}]
        dict set spare_groups "$domain $group" 1
        if {[string match TIE* $name]} {
            incr spare_ties
            continue
        }
        incr spares
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set used 1
            }
        }
        if {$used} {
            lappend used_spares "[$inst getName] ($name)"
            dict incr spares_used "$domain $group"
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
                    || [string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
                    lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
            continue
        }
        dict incr spares_free "$domain $group"
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set source ""
            if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                set source [[[$net getFirstOutput] getInst] getMaster]
                set source [$source getName]
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                set ok [expr {$net ne "NULL" && [string match BUF* $source]}]
                set working 0
                if {$ok} {
                    foreach sink [$net getITerms] {
                        set other [$sink getInst]
                        if {$other eq $inst || [string match u_occ_* [$other getName]]} continue
                        if {[regexp {^(SDF|DFF)} [[$other getMaster] getName]]} {
                            set working 1
                        }
                    }
                }
                set ok [expr {$ok && $working}]
            } else {
                set ok [string match TIELO* $source]
            }
            if {!$ok} {
                lappend loose "[$inst getName]/$pin"
            }
        }
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        incr physical
        continue
    }
    incr cells
    if {[regexp {^(SDF|DFF|DLL|DHL)} $name]} {
        dict incr kinds "flip-flops and latches"
    } elseif {[string match ICG* $name]} {
        dict incr kinds "clock gates"
    } elseif {[regexp {^clk(buf|load)} [$inst getName]]} {
        dict incr kinds "clock tree buffers"
    } elseif {[regexp {^HB} $name]} {
        dict incr kinds "delay cells"
    } elseif {[regexp {^(BUF|INV)} $name]} {
        dict incr kinds "buffers and inverters"
    } elseif {[string match TIE* $name]} {
        dict incr kinds "tie cells"
    } else {
        dict incr kinds "logic gates"
    }
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {[string match *_L $name]} {
        incr lvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
puts [format "cell_figures: %d cells, %d SLVT, %d LVT, %d RVT, %d fill, decap and tap cells" \
    $cells $slvt $lvt [expr {$cells - $slvt - $lvt}] $physical]
puts "cell_figures: cells by kind: [join [lmap {kind count} $kinds {format {%d %s} $count $kind}] {, }]"
verdict slvt_share [expr {$cells > 0 && $share <= 32.0}] [format "%.1f%% of cells, at most 32%%" $share]

# Check the spare groups
set domains [lsort -unique [lmap key [dict keys $spare_groups] {lindex $key 0}]]
puts [format "cell_figures: %d spare cells and %d tie cells in %d groups (%s), not counted above" \
    $spares $spare_ties [dict size $spare_groups] [join [lmap domain $domains {format "%s %d" $domain \
    [llength [lsearch -all [lmap key [dict keys $spare_groups] {lindex $key 0}] $domain]]}] ", "]]
foreach key [lsort [dict keys $spare_groups]] {
    set free [expr {[dict exists $spares_free $key] ? [dict get $spares_free $key] : 0}]
    set taken [expr {[dict exists $spares_used $key] ? [dict get $spares_used $key] : 0}]
    puts [format "cell_figures: spare group %s %d: %d free, %d in use" [lindex $key 0] [lindex $key 1] $free $taken]
}
puts "cell_figures: [llength $used_spares] spares in use: [join $used_spares {, }]"
verdict spares [expr {$domains eq {apb_clk frl_clk pix_clk} && ![llength $loose]}] \
    [format "groups in %s, %d spare inputs neither tied low nor clocked, or tied on a spare in use %s" \
    [join $domains ", "] [llength $loose] [lrange $loose 0 4]]

# Check the outline
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - 1.6) <= 0.02}] [format "core %.2f x %.2f um, %.3f to 1, 1.6 within 0.02" \
    $core_width $core_height $aspect]

# Check the utilisation
# Cells, taps and macros over the core, as the routed block must reach the specification's 52%
# within one point.
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilisation [expr {abs($utilisation - 52.0) <= 1.0}] \
    [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2), 51%% to 53%% allowed" $utilisation $cell_area $macro_area]

puts "cell_figures: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
