# ECO 2 on release 2.0

set previous 0_start
source flow/open_scenes.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_fail {message} {
    error "eco: $message"
}

# Find instances and nets
proc eco_inst {pattern master_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] instances match $pattern ($master_pattern), expected one"
    }
    return [lindex $found 0]
}
proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return NULL
    }
    return $net
}
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}
proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Routed wire length of a net, in um
proc eco_wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return 0.0
    }
    return [expr {[$wire getLength] / double($::dbu)}]
}

# Check the start structure
# The enable register is release 2.0's scan flop of read_enable. One AOI21 drives its D pin with the
# waiting word and the frl reset (avail and not reset). pkt_ready and rd_valid are scan flops too,
# and only their QN outputs are routed, so the change uses both as inverted inputs.
set enable_flop [eco_inst {u_packet_buffer.read_enable$*} SDFH*]
set ready_flop [eco_inst {u_packet_buffer.pkt_ready$*} SDFH*]
set valid_flop [eco_inst {u_mapper.pkt_req_valid$*} SDFH*]
set avail_net [eco_pin_net $enable_flop D]
if {$avail_net eq "NULL"} {
    eco_fail "[$enable_flop getName]/D is open"
}
set avail_driver [[$avail_net getFirstOutput] getInst]
if {![string match AOI21* [[$avail_driver getMaster] getName]]} {
    eco_fail "[$avail_net getName] is driven by [[$avail_driver getMaster] getName], expected an AOI21"
}
if {[eco_loads $avail_net] ne [list "[$enable_flop getName]/D"]} {
    eco_fail "[$avail_net getName] drives [eco_loads $avail_net], expected only the enable flop's D"
}
set ready_n_net [eco_pin_net $ready_flop QN]
set valid_n_net [eco_pin_net $valid_flop QN]
foreach net [list $ready_n_net $valid_n_net] flop [list $ready_flop $valid_flop] {
    if {$net eq "NULL"} {
        eco_fail "[$flop getName]/QN is open"
    }
}
puts "eco: [$enable_flop getName] takes [$avail_net getName] from [$avail_driver getName] ([[$avail_driver getMaster] getName])"
puts "eco: pkt_ready is inverted on [$ready_n_net getName] ([llength [eco_loads $ready_n_net]] loads), rd_valid on [$valid_n_net getName] ([llength [eco_loads $valid_n_net]] loads)"

# Find a free spare of a kind nearest a place
# A spare is free while its output is open and every signal input is held low by one of its group's
# tie cells. Repair gave some inputs a tie cell of their own, so the group's tie net holds the rest.
# Combinational spares of any group serve.
proc eco_spare_free {inst group} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && $net ne ""} { return 0 }
            continue
        }
        if {$net eq "NULL" || $net eq ""} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { return 0 }
        set tie [$driver getInst]
        if {![string match TIELO* [[$tie getMaster] getName]] || ![string match ${group}_* [$tie getName]]} {
            return 0
        }
    }
    return 1
}
proc eco_spare {kind place} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp "^(spare_\[a-z\]+_clk_\[0-9\]+)_${kind}_\[0-9\]+\$" [$inst getName] -> group]} continue
        if {![eco_spare_free $inst $group]} continue
        lassign [eco_center $inst] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        eco_fail "no free spare $kind"
    }
    return $best
}
proc eco_group {inst} {
    regexp {^(spare_[a-z]+_clk_[0-9]+)_} [$inst getName] -> group
    return $group
}
proc eco_input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Choose the spares
# The AO22 joins two nets at the enable flop and drives its D pin, so it is the one nearest the flop.
# The inverter joins the AO22 and rd_valid's inverted net, which already runs to the pointer logic
# beside the flop, so it is the one nearest the AO22.
set gate [eco_spare ao [eco_center $enable_flop]]
set inverter [eco_spare inv [eco_center $gate]]
set tie_nets [lsort -unique [concat [eco_input_nets $gate] [eco_input_nets $inverter]]]
foreach inst [list $gate $inverter] {
    lassign [eco_center $inst] x y
    puts [format "eco: uses %s (%s, group %s) at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [eco_group $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Record the wire lengths before
set nets_before [list $avail_net $ready_n_net $valid_n_net {*}$tie_nets]
foreach net $nets_before {
    set length_before([$net getName]) [eco_wire_um $net]
}

# Take the spares off their tie nets
foreach inst [list $gate $inverter] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne "" && ![$iterm isOutputSignal] \
            && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm disconnect
        }
    }
}

# Build the new next state
# read_enable = avail and (rd_valid or not pkt_ready), as the AO22 (avail and rd_valid) or
# (avail and not pkt_ready), with rd_valid restored by the spare inverter.
set enable_next [odb::dbNet_create $block u_packet_buffer.read_enable_next]
$enable_next setSigType SIGNAL
set valid_net [odb::dbNet_create $block u_packet_buffer.rd_valid_eco]
$valid_net setSigType SIGNAL
[$enable_flop findITerm D] disconnect
foreach {inst pin net} [list \
    $inverter A $valid_n_net \
    $inverter Y $valid_net \
    $gate A1 $avail_net \
    $gate A2 $valid_net \
    $gate B1 $avail_net \
    $gate B2 $ready_n_net \
    $gate Y $enable_next \
    $enable_flop D $enable_next] {
    [$inst findITerm $pin] connect $net
}
global_connect
puts "eco: [$enable_flop getName]/D now takes [$enable_next getName] from [$gate getName]"

# Check the placement
# No cell moves, so the fill stays as it was.
check_placement -verbose

# Unroute the touched nets
set touched [concat $nets_before [list $enable_next $valid_net]]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: unrouted [llength $touched] nets: [join [lmap net $touched {$net getName}] {, }]"

# List a wire's shapes
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc eco_shapes {wire} {
    set list {}
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$::shape getVia]
            }
            lappend list [list via $via {*}[$::shape getViaXY]]
        } else {
            lappend list [list rect [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        }
    }
    return $list
}

# Hold every other routed net
# The detailed router mends what new wires break around them by rerouting their neighbours. Each
# other routed net is therefore made special for the routing, with its shapes copied as special
# wires, so that both routers take it as fixed. The copies are removed and the nets made regular
# again afterwards.
set touched_names [lmap net $touched {$net getName}]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched_names} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set copy [odb::dbSWire_create $net ROUTED]
    set held_shapes($net) [eco_shapes $wire]
    foreach item $held_shapes($net) {
        odb::dbSBox_create $copy {*}[lrange $item 1 end] NONE
    }
    $net setSpecial
    lappend held $net
}
puts "eco: held [llength $held] routed nets for the routing"

# Route the touched nets
global_route -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Count the router's violations
# A held net's wire and its special copy overlap cut for cut, which the router's last check lists as
# a cut short of that net alone. Those are left out of the count; every other violation counts.
set violations 0
set copies 0
if {[file exists $build/eco_drc.rpt]} {
    set report [open $build/eco_drc.rpt]
    set text [read $report]
    close $report
    set held_names [dict create]
    foreach net $held {
        dict set held_names [$net getName] 1
    }
    foreach entry [lrange [split [regsub -all -line {^\s*violation type:} $text "\x01"] "\x01"] 1 end] {
        set sources [lindex [regexp -inline -line {^\s*srcs:(.*)$} $entry] 1]
        if {[string match "Cut Short*" [string trim $entry]] && [llength $sources] == 1
            && [string match net:* [lindex $sources 0]] && [dict exists $held_names [string range [lindex $sources 0] 4 end]]} {
            incr copies
        } else {
            incr violations
        }
    }
}
puts "eco: $violations violations left by the router, besides $copies cut overlaps of held nets with their copies"
if {$violations} {
    eco_fail "the router left $violations violations, see $build/eco_drc.rpt"
}

# Release the held nets
# Each must keep every shape of its wire.
set changed 0
foreach net $held {
    foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq "" || [eco_shapes $wire] ne $held_shapes($net)} {
        puts "eco: held net [$net getName] changed"
        incr changed
    }
}
if {$changed} {
    eco_fail "$changed held nets changed in the routing"
}
puts "eco: released [llength $held] held nets, each with every shape of its wire unchanged"

# Report the spares and the wire they add
# The AO22 adds its output net and what the avail and pkt_ready nets grew by, the inverter its
# output net and what rd_valid's inverted net grew by.
set report [open $build/eco_spares.txt w]
puts $report "# spare group master wire_um"
foreach net $touched {
    set length_after([$net getName]) [eco_wire_um $net]
    if {![info exists length_before([$net getName])]} {
        set length_before([$net getName]) 0.0
    }
    puts [format "eco: net %s %.2f um, was %.2f um" [$net getName] $length_after([$net getName]) $length_before([$net getName])]
}
proc eco_added {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + $::length_after($name) - $::length_before($name)}]
    }
    return $sum
}
foreach inst [list $gate $inverter] names [list \
    [list [$enable_next getName] [$avail_net getName] [$ready_n_net getName]] \
    [list [$valid_net getName] [$valid_n_net getName]]] {
    set added [eco_added $names]
    puts $report [format "%s %s %s %.2f" [$inst getName] [eco_group $inst] [[$inst getMaster] getName] $added]
    puts [format "eco: spare %s of %s adds %.2f um of wire" [$inst getName] [eco_group $inst] $added]
}
close $report

# Check the layout
set_propagated_clock [all_clocks]
check_placement -verbose
check_supplies "eco"

# Write the layout and netlist
# The netlist leaves out fill, decap and tap cells, which have no logic.
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $build/11_final.v
puts "eco: wrote $build/11_final.odb, .def and .v"

# Time the extracted wires
# The timer takes the extraction from the written file.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
check_constraints "eco"
report_scenes "eco"
foreach scene $scenes {
    report_checks -path_delay max -to [$enable_flop getName]/D -scenes $scene -format end
    report_checks -path_delay min -to [$enable_flop getName]/D -scenes $scene -format end
}
