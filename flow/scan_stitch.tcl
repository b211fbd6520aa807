# Scan stitching

set previous 4_place_global
source flow/open.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find a pin's source
# Walk from the pin up through clock gates and buffers to the clock controller's output, the
# register file's clock mux or a port.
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

# Collect the scan flops by tree
# Only flops whose SE comes from scan_en, through the buffers that placement may have added, are
# chained.
set trees {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[tree_root [$inst findITerm SE]] ne "scan_en"} continue
    dict lappend trees [tree_root [$inst findITerm CLK]] $inst
}
set total 0
dict for {root flops} $trees {
    puts "scan stitch: [llength $flops] flops on the tree from $root"
    incr total [llength $flops]
}

# Order each tree's flops
# Flops go in columns 10 um wide, up one column and down the next, so each chain stays compact.
# Trees follow each other from west to east by their mean position.
proc position {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set column_width [expr {10 * $dbu}]
set ranked {}
dict for {root flops} $trees {
    set keyed {}
    set sum 0
    foreach inst $flops {
        lassign [position $inst] x y
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
        incr sum $x
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend ranked [list [expr {$sum / [llength $flops]}] [lmap item $keyed {lindex $item 2}]]
}
set order {}
foreach item [lsort -integer -index 0 $ranked] {
    lappend order {*}[lindex $item 1]
}

# Cut the order into chains
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend chains [lrange $order $first $last]
}

# Keep synchronisers off the chain ends
# A chain that ended on a synchroniser's first stage would carry a metastable value to scan_out,
# and one that left a tree there would carry it into a lockup latch. Such a flop swaps places
# with the nearest one before it on the same tree that is not a first stage.
proc first_stage {inst} {
    regexp {sync_q\\?\[0\\?\]} [$inst getName]
}
set reordered {}
foreach flops $chains {
    set end [expr {[llength $flops] - 1}]
    for {set i 0} {$i <= $end} {incr i} {
        set here [lindex $flops $i]
        set tree [tree_root [$here findITerm CLK]]
        if {$i < $end && [tree_root [[lindex $flops [expr {$i + 1}]] findITerm CLK]] eq $tree} {
            continue
        }
        if {![first_stage $here]} {
            continue
        }
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            set other [lindex $flops $j]
            if {[tree_root [$other findITerm CLK]] ne $tree} {
                break
            }
            if {![first_stage $other]} {
                lset flops $i $other
                lset flops $j $here
                break
            }
        }
    }
    lappend reordered $flops
}
set chains $reordered

# Find or make a port's net
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain
# A chain that passes from one tree to another gets a lockup latch, open while the launching clock
# is low, so the next tree's flop keeps half a cycle of hold.
set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $scan_out_buffer]
set latches 0
set chain 0
foreach flops $chains {

    # Take scan_in through a buffer beside its pin
    set port [$block findBTerm "scan_in\[$chain\]"]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm Y] connect $previous_net
    set pin_box [$port getBBox]
    $in_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $in_buffer setPlacementStatus PLACED
    set previous_inst ""
    foreach inst $flops {
        set source $previous_net
        if {$previous_inst ne "" && [tree_root [$previous_inst findITerm CLK]] ne [tree_root [$inst findITerm CLK]]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set source [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $source
            lassign [position $previous_inst] x0 y0
            lassign [position $inst] x1 y1
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            incr latches
        }
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $source
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_inst $inst
    }

    # Drive scan_out through a buffer
    # The RTL ties scan_out low until stitching. Synthesis may already have put a buffer at the
    # port, which then takes the chain's end in place of the tie.
    set out [port_net "scan_out\[$chain\]"]
    set driver [$out getFirstOutput]
    if {$driver ne "NULL" && $driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
    } else {
        if {$driver ne "NULL" && $driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $out
    }
    [$buffer findITerm A] connect $previous_net
    lassign [position $previous_inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain has [llength $flops] flops"
    incr chain
}
puts "scan stitch: $chain chains, $total flops, $latches lockup latches"

# Remove ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        puts "scan stitch: removing [$inst getName], which drives nothing now"
        odb::dbInst_destroy $inst
    }
}

check_supplies "scan stitch" 0
write_db $build/5_scan_stitch.odb
puts "scan stitch: wrote $build/5_scan_stitch.odb"
