# Floorplan

source flow/open.tcl
set block [ord::get_db_block]

# Make the core and rows
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f [expr {$core_top - $core_bottom}]] um"

# Find the macros
# Each register file is named by its buffer and its index in the generate loop.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_(line|packet)_buffer.*gen_ram\\?\[(\d+)\\?\]} [$inst getName] -> buffer index]} {
        error "floorplan: macro [$inst getName] belongs to no buffer"
    }
    dict set macros ${buffer}_buffer.$index $inst
}
if {[dict size $macros] != 10} {
    error "floorplan: found [dict size $macros] macros, expected 10"
}

# Place the two macro rows
# Each row fills the band from its west end, one macro and its channel to each pitch. Every macro
# is mirrored so that its pins face east into its own channel.
set band_left [expr {$core_left + [lindex $macro_band 0] * $core_width}]
set pitch [expr {([lindex $macro_band 1] - [lindex $macro_band 0]) * $core_width / 5.0}]
foreach {row order} [list north $north_row_order south $south_row_order] {
    set column 0
    foreach key $order {
        set inst [dict get $macros $key]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set x [expr {round(($band_left + $column * $pitch) / $site_width) * $site_width}]
        if {$row eq "north"} {
            set y [expr {$core_top - $height}]
        } else {
            set y $core_bottom
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        $inst setPlacementStatus FIRM
        puts "floorplan: $key at [format {%.3f %.3f} $x $y] MY, channel [format %.2f [expr {$pitch - $width}]] um"
        incr column
    }
}

# Block the channels
# The channel east of each macro stays open to its read registers in legalisation only, so global
# placement does not fill it with unrelated logic.
foreach key [dict keys $macros] {
    set box [[dict get $macros $key] getBBox]
    set left [expr {[$box xMax] + round($macro_halo * $dbu)}]
    set right [expr {[$box xMin] + round($pitch * $dbu) - round($macro_halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
    if {$channel_blockage_soft} {
        $blockage setSoft
    }
}

# List port bits
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Spread pins along an edge
proc spread {names edge span layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set count [llength $names]
    lassign $span low high
    set i 0
    foreach name $names {
        set share [expr {$count > 1 ? $low + ($high - $low) * $i / double($count - 1) : ($low + $high) / 2.0}]
        switch $edge {
            west { set location [list 0 [expr {$share * $die_height}]] }
            east { set location [list $die_width [expr {$share * $die_height}]] }
            north { set location [list [expr {$share * $die_width}] $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
}

# Place the PHY pins
# The east edge runs in lane order from south to north, each lane's twelve data bits and then its
# enable, with the link clock and reset between lanes 1 and 2.
set east_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    if {$lane == 2} {
        lappend east_pins frl_clk frl_rst_n
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend east_pins "phy_data\[[expr {12 * $lane + $bit}]\]"
    }
    lappend east_pins "phy_lane_en\[$lane\]"
}
spread $east_pins east $east_span $side_pin_layer

# Place the video and packet pins
# Packets take the south of the west edge and video the north, with the pixel clock and reset
# between them.
set west_pins [concat [bits pkt_tdata 64] {pkt_tvalid pkt_tready pkt_tlast pix_clk pix_rst_n} \
    [bits vid_data 144] {vid_valid vid_ready vid_sof vid_sol vid_eol}]
spread $west_pins west $west_span $side_pin_layer

# Place the scan and test pins
set test_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend test_pins scan_en test_mode test_capture_frl test_capture_pix
spread $test_pins north $north_test_span $top_pin_layer

# Place the register port
# The register file sits north-east, east of the north macro row and under these pins.
set apb_pins [concat {apb_clk apb_rst_n scan_clk apb_psel apb_penable apb_pwrite} [bits apb_paddr 12] \
    [bits apb_pwdata 32] [bits apb_prdata 32] {apb_pready apb_pslverr}]
spread $apb_pins north $north_apb_span $top_pin_layer

# Check every port is placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Insert taps
# Rows stop one halo short of every macro.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report and save
report_design_area
write_db $build/1_floorplan.odb
puts "floorplan: wrote $build/1_floorplan.odb"
