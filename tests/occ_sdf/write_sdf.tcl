# Delays of the routed block at one corner

source flow/settings.tcl
set corner $::env(CHECK_CORNER)

# Read the routed block at this corner alone
puts "write_sdf: reading $::env(CHECK_LAYOUT) at the $corner corner"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)

# Annotate the extracted wires
# No mode's constraints are read, because their case analysis would drop the gates' arcs from
# the file that the simulation needs whole.
read_spef $::env(CHECK_SPEF)
report_parasitic_annotation

# Write the delays
write_sdf -divider . -include_typ $::env(CHECK_SDF)
puts "write_sdf: wrote $::env(CHECK_SDF)"
