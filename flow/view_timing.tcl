# Timing view of one mode and corner

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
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

# Read the mode's constraints without the driving cells
# The model would count an input's driving cell into every arc, so the top level would read the
# block's ports faster than they are.
set source [open constraints/frltx_$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
    error "views: a set_driving_cell line is left in the $mode constraints"
}
set undriven $views/frltx_${mode}_undriven.sdc
set copy [open $undriven w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

# Find the input paths under a bound that ignores clock latency
# Such a bound counts from the pin with the clock latency ignored, which a setup arc against the
# clock pin cannot express: the arc would subtract the insertion delay. The model has no arc for
# these paths, and the bound stands in each mode's constraints.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set bounded [dict create]
set checked [dict create]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_path_delay]} {
            dict set bounded $name [get_full_name [$end pin]] [$end pin]
        } else {
            dict set checked $name [get_full_name [$end pin]] 1
        }
    }
}

# Leave the bounded paths out of the model
# An input whose paths are all bounded gets a false path, as the reset pins have in functional
# operation and capture. Otherwise the check at each bounded register pin is disabled, which is
# only safe where no other input's path ends, as at the first stage of the scan_en synchronisers in
# shift.
dict for {name pins} $bounded {
    if {![dict exists $checked $name]} {
        set_false_path -from [get_ports $name]
        puts "views: no arc for $name, whose paths are all bounded"
        continue
    }
    dict for {pin_name pin} $pins {
        dict for {other ends} $checked {
            if {[dict exists $ends $pin_name]} {
                error "views: $pin_name is bounded from $name but checked from $other"
            }
        }
        set_disable_timing -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
        puts "views: no arc from $name to $pin_name, a bounded path"
    }
}

# Leave out the outputs that no constraint times
# The model writer drops exceptions with -to, so a false path to an output, as to scan_out in
# functional operation and capture, would still leave a clock-to-output arc. The output's own
# buffer is disabled instead, which must drive nothing else.
foreach port [all_outputs] {
    set name [get_full_name $port]
    set timed 0
    foreach delay {max min} {
        set slack [get_property $port slack_$delay]
        if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e9} {
            set timed 1
        }
    }
    if {$timed} continue
    set net [get_nets -of_objects $port]
    set driver [get_pins -quiet -of_objects $net -filter direction==output]
    set loads [get_pins -quiet -of_objects $net -filter direction==input]
    if {[llength $driver] != 1 || [llength $loads] || [llength [get_ports -of_objects $net]] != 1
        || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} {
        error "views: untimed output $name is not driven by a buffer of its own"
    }
    set_disable_timing [get_cells -of_objects $driver]
    puts "views: no arc for $name, which no constraint times"
}

# Set the kit's wire resistance and capacitance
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
# The functional model keeps the name of each corner's model of the earlier releases.
report_worst_slack -max
report_worst_slack -min
set model [expr {$mode eq "func" ? "frltx_$corner" : "frltx_${mode}_$corner"}]
write_timing_model -library_name $model $views/$model.lib
puts "views: wrote $views/$model.lib"

# Check the model and the parasitics
source flow/view_checks.tcl
check_timing_view $views/$model.lib $views/frltx_$corner.spef $corner
