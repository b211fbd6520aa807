# Timing view of one corner

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read the kit at this corner alone
# With both corners in one session, the fast view would take the slow clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
puts "views: reading $build/11_final.odb"
read_db $build/11_final.odb

# Read the constraints without the driving cells
# The model would count an input's driving cell into every arc, so the top level would read the
# block's ports faster than they are.
set source [open constraints/frltx_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set undriven $views/frltx_func_undriven.sdc
set copy [open $undriven w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $views/frltx_$corner.spef
puts "views: wrote $views/frltx_$corner.spef"

# Write the port model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name frltx_$corner $views/frltx_$corner.lib
puts "views: wrote $views/frltx_$corner.lib"
