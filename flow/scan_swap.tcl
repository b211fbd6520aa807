# Scan flop swap

set previous 2_grid
source flow/open.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap each plain flop for its scan twin
# The clock controllers' own registers stay plain, because they must keep counting while the
# chains shift. Each scan flop keeps the name of the flop it replaces.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} continue
    if {[string match u_occ_* $name]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: $master has no scan twin"
    }

    # Note the flop's nets
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]

    # Replace the cell
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    # Loop the scan input back until stitching
    # An open SI would be an unconstrained endpoint in global placement.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_q_$name"]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    if {$status ne "NONE"} {
        $scan setOrient $orientation
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept clock controller flops kept plain"

# Check what is left
# Flops of other kinds would be left out of the chains without a word.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && ![string match SDFH* $master] && ![string match u_occ_* [$inst getName]] && ![string match DFFASRHQN* $master]} {
        error "scan swap: [$inst getName] ($master) has no scan twin"
    }
}

check_supplies "scan swap"
write_db $build/3_scan_swap.odb
puts "scan swap: wrote $build/3_scan_swap.odb"
