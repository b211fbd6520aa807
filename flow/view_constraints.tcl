# Constraints of one mode for the hand-off

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)

# Read the routed block at the slow corner alone
# Port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read. Sign-off chooses it at the slow corner with extracted wires, and with
# both corners loaded the arrivals would mix them, so this session reads the slow corner only.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
puts "views: reading $build/11_final.odb"
read_db $build/11_final.odb
read_spef $views/frltx_slow.spef

# Read the mode's constraints
set ::clock_tree_built 1
read_sdc constraints/frltx_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/frltx_${mode}_slow.sdc

# Drop the library name from the driving cells
# The written file names the slow library of each driving cell, which a session at another corner
# does not hold. The cell names are the same in every corner's library.
set source [open $views/frltx_${mode}_slow.sdc]
set lines [split [read $source] \n]
close $source
set written {}
foreach line $lines {
    if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line {} line
    }
    if {![string match #* $line] && [regexp {_SS_|_fast\M} $line]} {
        error "views: a corner's library is named in '$line'"
    }
    lappend written $line
}
set sdc [open $views/frltx_$mode.sdc w]
puts -nonewline $sdc [join $written \n]
close $sdc
file delete $views/frltx_${mode}_slow.sdc
puts "views: wrote $views/frltx_$mode.sdc"
