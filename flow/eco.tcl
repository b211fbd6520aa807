# ECO 1 on release 1.0

set previous 0_start
source flow/open_scenes.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Track the edits for the global router
# The router keeps its routes of the start database and, at the end, routes only the nets changed
# since this point.
global_route -start_incremental

# Expected start structure
# Release 1.0's register clock multiplexer is one OA222 that takes apb_clk from two leaf buffers
# and the inverted test_mode from an inverter shared with data logic. The names are those of that
# database, and each is checked, so that the script stops on any other database instead of
# patching the wrong cells.
set old_mux_name _19506_
set old_mux_master OA222x2_ASAP7_75t_SL
set old_leaf_name clkbuf_leaf_1_apb_clk
set kept_leaf_name clkbuf_leaf_0_apb_clk
set tree_net_name _05163_
set scan_clock_net_name scan_clk_buffered344
set select_net_name test_mode
set mux_name u_apb_clk_mux.u_mux
set mux_master AO22x1_ASAP7_75t_SL
set inverter_name u_apb_clk_mux.u_select_n
set inverter_master INVx1_ASAP7_75t_R
set select_n_net_name u_apb_clk_mux.select_n

proc eco_fail {message} {
    error "eco: $message"
}

# Find an instance, a net and a pin's net
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        eco_fail "no instance $name in the start database"
    }
    return $inst
}
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        eco_fail "no net $name in the start database"
    }
    return $net
}
proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    return [$net getName]
}

# Check the start structure
set old_mux [eco_inst $old_mux_name]
if {[[$old_mux getMaster] getName] ne $old_mux_master} {
    eco_fail "$old_mux_name is [[$old_mux getMaster] getName], not $old_mux_master"
}
set old_leaf [eco_inst $old_leaf_name]
set kept_leaf [eco_inst $kept_leaf_name]
set old_leaf_net [eco_pin_net $old_leaf Y]
set kept_leaf_net [eco_pin_net $kept_leaf Y]
set shared_select_net [eco_pin_net $old_mux A1]
set expected [dict create A1 $shared_select_net A2 $scan_clock_net_name B1 $select_net_name \
    B2 $kept_leaf_net C1 $scan_clock_net_name C2 $old_leaf_net Y $tree_net_name]
dict for {pin net} $expected {
    if {[eco_pin_net $old_mux $pin] ne $net} {
        eco_fail "$old_mux_name/$pin is on [eco_pin_net $old_mux $pin], expected $net"
    }
}
foreach leaf [list $old_leaf $kept_leaf] {
    set sinks [lsearch -all -inline -not [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? "" : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }] {}]
    if {[llength $sinks] != 1 || [lindex [split [lindex $sinks 0] /] 0] ne $old_mux_name} {
        eco_fail "[$leaf getName] drives $sinks, expected one pin of $old_mux_name"
    }
}
set shared_inverter [[[eco_net $shared_select_net] getFirstOutput] getInst]
if {![string match INV* [[$shared_inverter getMaster] getName]] || [eco_pin_net $shared_inverter A] ne $select_net_name} {
    eco_fail "$shared_select_net is not driven by an inverter of $select_net_name"
}
set shared_loads [expr {[llength [[eco_net $shared_select_net] getITerms]] - 2}]
puts "eco: $old_mux_name ($old_mux_master) takes apb_clk on B2 and C2 from $kept_leaf_name and $old_leaf_name"
puts "eco: the inverter [$shared_inverter getName] of $select_net_name drives $shared_loads more pins, so it stays"

# Sites of the old gate
# The inverter and the AO22 together are exactly as wide as the OA222, so they take its sites.
set location [$old_mux getLocation]
set x [lindex $location 0]
set y [lindex $location 1]
set orient [$old_mux getOrient]
set db [ord::get_db]
set inverter_lib [$db findMaster $inverter_master]
set mux_lib [$db findMaster $mux_master]
if {[$inverter_lib getWidth] + [$mux_lib getWidth] != [[$old_mux getMaster] getWidth]} {
    eco_fail "$inverter_master and $mux_master do not fill the width of $old_mux_master"
}

# Nets whose pins change
set touched [list $shared_select_net $scan_clock_net_name $select_net_name $kept_leaf_net $tree_net_name \
    [eco_pin_net $old_leaf A]]

# Remove the old gate and the leaf buffer that fed only its second clock pin
foreach inst [list $old_mux $old_leaf] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            $iterm disconnect
        }
    }
}
set removed_net [eco_net $old_leaf_net]
odb::dbInst_destroy $old_mux
odb::dbInst_destroy $old_leaf
odb::dbNet_destroy $removed_net
puts "eco: removed $old_mux_name, $old_leaf_name and the net $old_leaf_net"

# Insert the patch's cells
set inverter [odb::dbInst_create $block $inverter_lib $inverter_name]
set mux [odb::dbInst_create $block $mux_lib $mux_name]
$inverter setOrient $orient
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
$mux setOrient $orient
$mux setLocation [expr {$x + [$inverter_lib getWidth]}] $y
$mux setPlacementStatus PLACED
set select_n [odb::dbNet_create $block $select_n_net_name]
$select_n setSigType SIGNAL
lappend touched $select_n_net_name

# Connect them
# apb_clk reaches the multiplexer on A1 only, scan_clk on B1 only, and the private inverter's
# output drives A2 and nothing else.
foreach {inst pin net} [list \
    $inverter A $select_net_name \
    $inverter Y $select_n_net_name \
    $mux A1 $kept_leaf_net \
    $mux A2 $select_n_net_name \
    $mux B1 $scan_clock_net_name \
    $mux B2 $select_net_name \
    $mux Y $tree_net_name] {
    [$inst findITerm $pin] connect [eco_net $net]
}
global_connect
puts "eco: inserted $inverter_name ($inverter_master) and $mux_name ($mux_master) at ($x, $y)"

# Fill the leaf buffer's sites
# Only empty sites take fill, so the fill already in place stays.
filler_placement $fill_cells
check_placement -verbose

# Reroute the touched nets
# Their wires are removed, and the global router then routes them alone; the detailed router
# routes them and mends what their new wires break around them.
set touched [lsort -unique $touched]
foreach name $touched {
    set net [eco_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: unrouted [llength $touched] nets: [join $touched {, }]"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
if {[file exists $build/eco_drc.rpt]} {
    set report [open $build/eco_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
}
puts "eco: $violations violations left by the router"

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
