# Timing view of one corner

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Typical corner libraries
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

# Read the kit at this corner alone
# With several corners in one session, the fast and typical views would take the slow
# clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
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
if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
    error "views: a set_driving_cell line is left in the functional constraints"
}
set undriven $views/frltx_func_undriven.sdc
set copy [open $undriven w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

# Leave the reset pins out of the model
# Each reset pin is bounded by one period from the pin with the clock latency ignored, which a
# setup arc against the clock pin cannot express: the arc would subtract the insertion delay. The
# model has no arc for them, and the bound stands in each mode's constraints.
set_false_path -from [get_ports {frl_rst_n pix_rst_n apb_rst_n}]
source $platform/setRC.tcl

# Check the routed wires, and take the hand-off parasitics
# The router's extraction stops on a connection fault, so a hand-off SPEF comes only from a layout
# without one. Its values are not handed off: the SPEF is the OpenROAD extractor's, written by
# flow/view_parasitics.tcl with the kit's rules, which agrees with the sign-off's extraction where the
# router's own gives 8.7% more wire capacitance. The rules file holds one model, so each corner's file
# is a copy of the one extraction.
extract_parasitics -ext_model_file $extraction_rules
set extracted $::env(VIEW_EXTRACTED)
if {![file exists $extracted] || [file size $extracted] == 0} {
    error "views: $extracted is missing or empty"
}
file copy -force $extracted $views/frltx_$corner.spef
puts "views: wrote $views/frltx_$corner.spef from $extracted"

# Annotate the timer from the written file
# Extraction alone leaves the timer without wires, so the model is timed from the SPEF as written.
read_spef $views/frltx_$corner.spef
report_parasitic_annotation -report_unannotated

# Write the port model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name frltx_$corner $views/frltx_$corner.lib
puts "views: wrote $views/frltx_$corner.lib"

# Check the model and the parasitics
source flow/view_checks.tcl
check_timing_view $views/frltx_$corner.lib $views/frltx_$corner.spef $corner
