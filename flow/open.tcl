# Open a checkpoint

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set constraints $::env(FLOW_SDC)

# Read the kit
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

# Read the design
# The first stage starts from the netlist, every later one from the checkpoint before it.
if {[info exists previous]} {
    puts "open: reading $build/$previous.odb"
    read_db $build/$previous.odb
} else {
    puts "open: reading $::env(FLOW_NETLIST)"
    read_verilog $::env(FLOW_NETLIST)
    link_design frltx
}

# Read constraints and wire values
read_sdc $constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
