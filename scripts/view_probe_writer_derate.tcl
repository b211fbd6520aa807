# Model tables against flat arrivals

source flow/settings.tcl
set corner $::env(PROBE_CORNER)
set work $::env(PROBE_WORK)
set ports $::env(PROBE_PORTS)
file mkdir $work

# Read the netlist at one corner
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
puts "view_probe_writer_derate: reading $::env(PROBE_NETLIST) at the $corner corner"
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_verilog $::env(PROBE_NETLIST)
link_design frltx

# Read the wires around the constraints
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports {frl_rst_n pix_rst_n apb_rst_n}]
read_spef $::env(PROBE_SPEF)

# Write the model under these constraints
set model $work/frltx_$corner.lib
write_timing_model -library_name frltx_$corner $model
puts "view_probe_writer_derate: wrote $model under $::env(PROBE_SDC)"

# Read the load axes and first rows of the probed outputs
# The early group is the one that carries an sdf_cond, as in the port check.
set channel [open $model]
set text [read $channel]
close $channel
set axes [dict create]
foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    foreach {- variable} [regexp -all -inline {variable_(\d)\s*:\s*total_output_net_capacitance} $body] {
        if {[regexp "index_$variable\\(\"(\[^\"\]*)\"\\)" $body -> values]} {
            dict set axes $name [list $variable [split $values ,]]
        }
    }
}
set tables [dict create]
foreach name $ports {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        error "view_probe_writer_derate: $model has no pin $name"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach group [lrange [split [regsub -all {timing\(\)\s*\{} $body "\x01"] "\x01"] 1 end] {
        set side [expr {[string match *sdf_cond* $group] ? "early" : "late"}]
        foreach {- edge template values} [regexp -all -inline \
            {cell_(rise|fall)\((\w+)\)\s*\{\s*values\(\s*"([^"]*)"} $group] {
            if {![dict exists $axes $template]} {
                error "view_probe_writer_derate: $name uses $template without a load axis"
            }
            lassign [dict get $axes $template] variable axis
            if {$variable != 2} {
                error "view_probe_writer_derate: $name has its load on the first axis of $template"
            }
            dict set tables $name $side $edge [list $axis [split $values ,]]
        }
    }
    if {![dict exists $tables $name late] || ![dict exists $tables $name early]} {
        error "view_probe_writer_derate: $model lacks an early or a late arc on $name"
    }
}

# Time each output flat at the model's own load points
# The model is written without derates, so the flat arrival is taken both with the constraints'
# derates and without any. Each point is a total load, so the pin's own capacitance is taken off.
proc arrivals {name points} {
    set port [get_ports $name]
    set capacitance [lindex $points 0]
    set figures [dict create]
    foreach point $points {
        set_load -pin_load [expr {max(0.0, $point - $capacitance)}] $port
        dict set figures $point [lmap key {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} \
            {get_property $port $key}]
    }
    set_load -pin_load 4 $port
    return $figures
}
set points [dict create]
foreach name $ports {
    set union {}
    dict for {side edges} [dict get $tables $name] {
        dict for {edge table} $edges {
            lappend union {*}[lindex $table 0]
        }
    }
    dict set points $name [lsort -real -unique $union]
}
set derated [dict create]
set underated [dict create]
foreach name $ports {
    dict set derated $name [arrivals $name [dict get $points $name]]
}
unset_timing_derate
foreach name $ports {
    dict set underated $name [arrivals $name [dict get $points $name]]
}
puts "view_probe_writer_derate: timed [llength $ports] outputs at their load points with and without derates"

# Compare the tables with the underated arrivals
set worst [dict create early 0.0 late 0.0]
foreach name $ports {
    foreach side {early late} {
        foreach edge {rise fall} {
            lassign [dict get $tables $name $side $edge] axis row
            set column [expr {($side eq "late" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
            foreach point $axis value $row {
                set flat [lindex [dict get $underated $name $point] $column]
                set scaled [lindex [dict get $derated $name $point] $column]
                set deviation [expr {$value - $flat}]
                puts [format "view_probe_writer_derate: %-14s %-5s %-4s load %8.4f fF table %9.3f flat %9.3f deviation %+7.3f derate %.4f" \
                    $name $side $edge $point $value $flat $deviation [expr {$scaled / $flat}]]
                if {abs($deviation) > abs([dict get $worst $side])} {
                    dict set worst $side $deviation
                }
            }
        }
    }
}
puts [format "view_probe_writer_derate: largest deviation %+.3f ps early and %+.3f ps late over %d outputs" \
    [dict get $worst early] [dict get $worst late] [llength $ports]]
