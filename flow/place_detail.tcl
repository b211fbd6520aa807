# Detailed placement

set previous 5_scan_stitch
source flow/open.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and fanout
# This also gives scan_en its buffer tree.
estimate_parasitics -placement
repair_design

# Size the macro clock gates
# Each drives a macro clock pin of 25 fF, on which the synthesised ICGx2 took about 90 ps with a
# 136 ps slew at the tree stage's estimate.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
        set net [[$inst findITerm $name] getNet]
        set gate [[$net getFirstOutput] getInst]
        if {![string match $macro_clock_gate_pattern [[$gate getMaster] getName]]} {
            error "detailed placement: [$inst getName]/$name is not driven by a clock gate"
        }
        $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
        incr resized
    }
}
puts "detailed placement: $resized macro clock gates as $macro_clock_gate"

# Spare cells
source flow/spares.tcl

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros "detailed placement"
check_supplies "detailed placement"
check_constraints "detailed placement"

# Report timing
estimate_parasitics -placement
foreach clock {frl_clk pix_clk apb_clk} {
    puts "detailed placement: worst setup slack of $clock"
    report_checks -path_delay max -path_group $clock -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_tns
report_design_area

write_db $build/6_place_detail.odb
write_def $build/6_place_detail.def
write_verilog $build/6_place_detail.v
puts "detailed placement: wrote $build/6_place_detail.odb"
