# Final layout

set previous 10_fill
source flow/open_scenes.tcl
source flow/checks.tcl
set_propagated_clock [all_clocks]

# Check the layout
check_placement -verbose
check_supplies "final"
check_constraints "final"

# Write the layout and netlist
# The netlist leaves out fill, decap and tap cells, which have no logic.
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $build/11_final.v
puts "final: wrote $build/11_final.odb, .def and .v"
