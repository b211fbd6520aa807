# Synthesis of frltx

set output [lindex $argv 0]
set constraints [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output

# Read the slow corner
# The first library sets the time unit, so an ASAP7 file (ps) comes first and the macros (ns) last.
puts "synthesis: reading libraries"
foreach flavour {RVT LVT SLVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Read cell and macro outlines
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Bar cells
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap after the floorplan could not replace them.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL*_ASAP7_75t_*}

# Hold the SLVT share
# Every SLVT cell is priced 40% larger than its RVT twin, which keeps logic SLVT to the few late paths
# and leaves room under the 32% cap for the SLVT clock tree.
set_layout_estimate -figures {leak_price 0.4}

# Keep registers as written
# Registers keep their names and polarity, so the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# Read the design
puts "synthesis: reading [llength $sources] source files"
read_rtl -top frltx {*}$sources
link_design frltx

# Read the functional constraints
read_sdc -read_dir /opt/signoff -read_dir [file dirname $constraints] $constraints

# Build the netlist
puts "synthesis: building"
synthesize -stages $output/stages
report_results
report_cell_usage > $output/cells.rpt
report_checks -path_count 20 > $output/paths.rpt
write_netlist $output/frltx.v
puts "synthesis: wrote $output/frltx.v"
