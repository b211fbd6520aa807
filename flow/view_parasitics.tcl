# Hand-off parasitics of the routed block
# Run by the OpenROAD extractor (EXTRACT in the tools' make include), which reads the kit's rules
# file as the sign-off's extraction does. The router's own extraction gives 8.7% more wire
# capacitance on release 2.1's layout (integration notes, section Parasitics), which made the views
# pessimistic against the signed-off slacks. The rules file holds one model, so one file serves
# every corner.

source flow/settings.tcl
set layout $::env(VIEW_LAYOUT)
set spef $::env(VIEW_SPEF)
file mkdir [file dirname $spef]

# Read the kit and the routed layout
# The extractor cannot read the router's checkpoint, so it reads the layout's DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
puts "view_parasitics: reading $layout"
read_def $layout

# Give the cut layers the kit's resistances
# The technology LEF has none, and the extractor takes them from the layers. The platform's wire
# values give each cut's resistance in kilohms, the unit of the cells' Liberty.
set cuts {}
set source [open $platform/setRC.tcl]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> cut kilohms]} {
        dict set cuts $cut [expr {$kilohms * 1000.0}]
    }
}
close $source
if {[dict size $cuts] != 8} {
    error "view_parasitics: [dict size $cuts] cut resistances read from $platform/setRC.tcl, 8 expected"
}
set technology [ord::get_db_tech]
dict for {cut ohms} $cuts {
    set layer [$technology findLayer $cut]
    if {$layer eq "NULL"} {
        error "view_parasitics: the technology has no cut layer $cut"
    }
    $layer setResistance $ohms
    puts [format "view_parasitics: %s %.1f ohm a cut" $cut $ohms]
}

# Extract with the rules file's only model
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
puts "view_parasitics: wrote $spef"
