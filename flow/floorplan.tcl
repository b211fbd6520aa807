# Floorplan

source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find an instance's area after the scan swap
# Plain flops count at the size of the scan twins that replace them, apart from the clock
# controllers' own.
proc scan_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour] && ![string match u_occ_* [$inst getName]]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
set macro_rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [scan_area $inst]}]
        continue
    }
    set macro_area [expr {$macro_area + [scan_area $inst]}]
    set macro_width [expr {max($macro_width, [$master getWidth] / double($dbu))}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    incr macro_rows [expr {int(ceil(([$master getHeight] / double($dbu) + 2 * $macro_halo) / $row_height))}]
}
puts [format "floorplan: %.1f um2 of cells with scan flops, %.1f um2 of macros" $cell_area $macro_area]

# Size the core
# Cells with the buffer allowance, taps and macros fill the target share of a core of the target
# aspect ratio. Each row takes two endcaps, two more for each macro that cuts it, and a tap every
# second tap distance, so the tap estimate follows the core and is found in a few rounds.
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * double([$tap_master getHeight]) / ($dbu * $dbu)}]
set tap_estimate 0.0
for {set round 0} {$round < 5} {incr round} {
    set core_area [expr {((1 + $buffer_allowance) * $cell_area + $tap_estimate + $macro_area) / $target_utilisation}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set rows [expr {$core_height / $row_height}]
    set row_taps [expr {2 + $aspect_ratio * $core_height / (2 * $tap_distance)}]
    set tap_estimate [expr {($rows * $row_taps + 2 * $macro_rows) * $tap_area}]
}
set core_rows [expr {int(round($core_height / $row_height))}]
set core_sites [expr {int(round($aspect_ratio * $core_rows * $row_height / $site_width))}]
puts [format "floorplan: (%.1f x %.2f + %.1f taps + %.1f) / %.2f = %.0f um2" \
    $cell_area [expr {1 + $buffer_allowance}] $tap_estimate $macro_area $target_utilisation $core_area]

# Keep the slot
# The derived core is reported, and the slot's is built.
puts "floorplan: this netlist gives $core_rows rows of $core_sites sites, the slot keeps $slot_core_rows rows of $slot_core_sites sites"
set core_rows $slot_core_rows
set core_sites $slot_core_sites

# Make the core and rows
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "floorplan: core %d rows of %d sites, %.2f x %.2f um, %.3f to 1" \
    $core_rows $core_sites $core_width $core_height [expr {$core_width / $core_height}]]

# Share the logic between the domains
# Every register of a clock belongs to its domain, and the macros and the buffers' own registers
# to the macro band. Each gate then joins the domain of the first register whose inputs it reaches, walking
# back from the pix, frl and apb registers in turn.
set owner [dict create]
set queue {}
foreach clock {pix_clk frl_clk apb_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[dict exists $owner [$inst getName]]} continue
        set domain $clock
        if {[regexp {^u_(line|packet)_buffer} [$inst getName]]} {
            set domain band
        }
        dict set owner [$inst getName] $domain
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    set domain [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set source [$driver getInst]
        if {[dict exists $owner [$source getName]] || [[$source getMaster] isBlock]} continue
        dict set owner [$source getName] $domain
        lappend queue $source
    }
}
set domain_area [dict create pix_clk 0.0 frl_clk 0.0 apb_clk 0.0 band 0.0]
dict for {name domain} $owner {
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    dict set domain_area $domain [expr {[dict get $domain_area $domain] + [scan_area [$block findInst $name]]}]
}
dict for {domain area} $domain_area {
    puts [format "floorplan: %.1f um2 of cells in %s" $area $domain]
}

# Place the regions
# The band holds two macro rows at a pitch of one macro and its channel. The pix logic takes the
# core west of the band, and the frl logic and the register file the core east of it, each side
# in proportion to its area, so both fill to the same density.
set pitch [expr {round(($macro_width + $macro_channel) / $site_width) * $site_width}]
set band_width [expr {5 * $pitch}]
set west_area [dict get $domain_area pix_clk]
set east_area [expr {[dict get $domain_area frl_clk] + [dict get $domain_area apb_clk]}]
set west_width [expr {($core_width - $band_width) * $west_area / ($west_area + $east_area)}]
set band_left [expr {$core_left + round($west_width / $site_width) * $site_width}]
puts [format "floorplan: this netlist puts the band's west edge at %.3f um, the slot keeps %.3f um" $band_left $slot_band_left]
set band_left $slot_band_left
set band_right [expr {$band_left + $band_width}]
set side_density [expr {(1 + $buffer_allowance) * ($west_area + $east_area) / (($core_width - $band_width) * $core_height)}]
set gap [expr {$core_height - 2 * $macro_height - 2 * $macro_halo}]
set band_density [expr {(1 + $buffer_allowance) * [dict get $domain_area band] / ($gap * $band_width)}]
puts [format "floorplan: pix region %.2f um wide, band %.2f to %.2f um, frl region %.2f um wide, sides at %.0f%%" \
    [expr {$band_left - $core_left}] $band_left $band_right [expr {$core_right - $band_right}] [expr {100 * $side_density}]]
puts [format "floorplan: %.2f um between the macro rows, %.1f um2 of buffer logic there at %.0f%%" \
    $gap [dict get $domain_area band] [expr {100 * $band_density}]]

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

# Find how far a macro's pins lie off the M4 tracks
# Returns the distance in database units from the centre of the macro's first M4 pin, placed at
# the given height, up to the next track below it.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
foreach {track_origin track_count track_step} [$m4_grid getGridPatternY 0] break
proc track_offset {master y} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
            if {[[$box getTechLayer] getName] ne "M4"} continue
            set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            return [expr {($centre - $::track_origin) % $::track_step}]
        }
    }
    error "floorplan: [$master getName] has no M4 signal pin"
}

# Find how far a mirrored macro's pins lie short of the next M5 track
# Returns the distance in database units from the outer edge of the macro's first M4 pin, with
# the macro mirrored at the given x, east to the next M5 track.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
foreach {m5_origin m5_count m5_step} [$m5_grid getGridPatternX 0] break
proc track_clearance {master x} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
            if {[[$box getTechLayer] getName] ne "M4"} continue
            set edge [expr {$x + [$master getWidth] - [$box xMin]}]
            return [expr {($::m5_origin - $edge) % $::m5_step}]
        }
    }
    error "floorplan: [$master getName] has no M4 signal pin"
}

# Place the two macro rows
# Each row fills the band from its west end, one macro and its channel to each pitch. Every macro
# is mirrored so that its pins face east into its own channel. The router reaches a macro's pins
# only along M4 tracks, so each macro then moves inward from its core edge by less than one track
# pitch until its pins lie on them.
# The larger register file's supply rails on M4 end 48 nm inside its pin edge, past its M4
# obstruction. Where an M5 track runs over the pins or just east of them, the router lands a via
# there whose M4 enclosure comes within 21 nm of a rail end and breaks the M4 end-of-line and
# corner rules. So each macro also moves east by whole sites, fewer than eight, until the next M5
# track lies within the clearance window east of its pins.
set site_step [expr {round($site_width * $dbu)}]
lassign $macro_pin_track_clearance low high
foreach {row order} [list north $north_row_order south $south_row_order] {
    set column 0
    foreach key $order {
        set inst [dict get $macros $key]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]

        # Step east until the M5 tracks clear the pins
        set x [expr {round(($band_left + $column * $pitch) * $dbu)}]
        for {set shift 0} {$shift < 8} {incr shift} {
            set clearance [track_clearance $master [expr {$x + $shift * $site_step}]]
            if {$clearance >= round($low * $dbu) && $clearance <= round($high * $dbu)} break
        }
        if {$shift == 8} {
            error "floorplan: no site shift clears the M5 tracks from the pins of $key"
        }
        set x [expr {($x + $shift * $site_step) / double($dbu)}]

        # Put the pins on the M4 tracks
        if {$row eq "north"} {
            set y [expr {round(($core_top - $height) * $dbu)}]
            set y [expr {($y - [track_offset $master $y]) / double($dbu)}]
        } else {
            set y [expr {round($core_bottom * $dbu)}]
            set y [expr {($y + ($track_step - [track_offset $master $y]) % $track_step) / double($dbu)}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        $inst setPlacementStatus FIRM
        puts "floorplan: $key at [format {%.3f %.3f} $x $y] MY, moved $shift sites east, next M5 track $clearance nm east of the pins"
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
# Test pins stand over the pix region and the register port over the frl region, clear of the
# north macro row.
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set test_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend test_pins scan_en test_mode test_capture_frl test_capture_pix
spread $test_pins north [list [expr {($core_left + $north_pin_margin) / $die_width}] \
    [expr {($band_left - $north_pin_margin) / $die_width}]] $top_pin_layer

# Place the register port
# The register file sits north-east, east of the north macro row and under these pins.
set apb_pins [concat {apb_clk apb_rst_n scan_clk apb_psel apb_penable apb_pwrite} [bits apb_paddr 12] \
    [bits apb_pwdata 32] [bits apb_prdata 32] {apb_pready apb_pslverr}]
spread $apb_pins north [list [expr {($band_right + $north_pin_margin) / $die_width}] \
    [expr {($core_right - $north_pin_margin) / $die_width}]] $top_pin_layer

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
