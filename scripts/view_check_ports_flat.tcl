# Port slacks of the flat routed netlist

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
set work [file dirname $table]
file mkdir $work
file delete -force $table

# Read the netlist at one corner
# The typical libraries are the slow ones renamed, as the timing view's own session reads them.
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
puts "view_check_ports_flat: reading $::env(CHECK_NETLIST) at the $corner corner"
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design frltx

# Read the parasitics around the constraints
# The port budgets take their reference registers from the timed tree, so the wires are read
# first. They are read once more after the constraints, because a load set after the parasitics
# is timed wrongly until they are read again.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
report_worst_slack -max
report_worst_slack -min

# Find each port's clock and reference register as applied
set applied $work/flat_$corner.sdc
write_sdc $applied
set channel [open $applied]
set port_clocks [dict create]
set references [dict create]
foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay\s} $line]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> names]} {
        error "view_check_ports_flat: cannot read $applied: $line"
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
        dict set references $clock $reference 1
    }
    foreach name $names {
        dict set port_clocks $name $clock 1
    }
}
close $channel

# Measure each reference register's clock arrival
# The timer counts a budget from the late arrival at the reference register for setup and from the
# early one for hold.
set output [open $table.new w]
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "view_check_ports_flat: $clock has the reference registers [dict keys $pins]"
    }
    set pin [get_pins [dict keys $pins]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $output [list clock $clock [get_full_name $pin] $late $early]
    puts [format "view_check_ports_flat: %s counts from %s, %.2f ps late and %.2f ps early" \
        $clock [get_full_name $pin] $late $early]
}

# Find a port's worst slack on one side
# Each path group gives its own worst path, and the least slack of them is kept. A path under a
# bound that ignores clock latency is left out, as the timing views leave it out of the model, and
# its bound is kept in the constraints.
set bounded [dict create]
proc worst_slack {port direction side} {
    global bounded
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side]
    }
    set slack INF
    foreach end $ends {
        if {[$end is_path_delay]} {
            dict set bounded [get_full_name $port] 1
            continue
        }
        set end_slack [get_property $end slack]
        if {![string is double -strict $end_slack] || abs($end_slack) > 1e9} continue
        if {$slack eq "INF" || $end_slack < $slack} {
            set slack $end_slack
        }
    }
    return $slack
}

# Record each port's worst slacks with ideal inputs
set figures [dict create]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    set setup [worst_slack $port $direction max]
    set hold [worst_slack $port $direction min]
    dict set figures [get_full_name $port] [list $setup $hold]
}
if {[dict size $bounded]} {
    set names [lsort -dictionary [dict keys $bounded]]
    puts "view_check_ports_flat: left out the bounded paths of [llength $names] ports: [join $names {, }]"
}

# Time every port again without the clock path credit
# The flat netlist credits back the pessimism of the clock path that a launching register shares
# with an output's reference register, which the model cannot take. The worst path with the credit
# need not be the worst without it, as where a reset pin's path through to an output has no credit
# and a register's path has much, so the credit is turned off from here on. Each side's credit is
# the slack it loses.
set sta_crpr_enabled 0
set credits [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set values {}
    foreach side {max min} slack [dict get $figures $name] {
        set bare [worst_slack $port $direction $side]
        if {$slack eq "INF" || $bare eq "INF"} {
            if {$slack ne $bare} {
                error "view_check_ports_flat: $name is timed on the $side side with or without the credit only"
            }
            lappend values 0
        } else {
            lappend values [expr {$slack - $bare}]
        }
    }
    dict set credits $name $values
}
set ranked [lmap {name values} $credits {list $name [tcl::mathfunc::max {*}$values]}]
lassign [lindex [lsort -real -decreasing -index 1 $ranked] 0] name credit
puts [format "view_check_ports_flat: the clock path credit is at most %.3f ps, at %s" $credit $name]

# Read the model's transition limits and load axes
set limits [dict create]
set capacitances [dict create]
set axes [dict create]
set load_axes [dict create]
set tables [dict create]
set template ""
set pin ""
set channel [open $::env(CHECK_LIB)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*lu_table_template\s*\(\s*"?([^")]+)"?\s*\)} $line -> template]} {
        set pin ""
        continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set template ""
        continue
    }
    if {$template ne ""} {
        if {[regexp {^\s*variable_([12])\s*:\s*total_output_net_capacitance\s*;} $line -> variable]} {
            dict set load_axes $template $variable
        } elseif {[regexp {^\s*index_([12])\s*\(\s*"([^"]*)"\s*\)} $line -> index values]} {
            dict set axes $template $index [split $values ,]
        }
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> limit]} {
        dict set limits $pin $limit
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> capacitance]} {
        dict set capacitances $pin $capacitance
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(\s*"?([^")]+)"?\s*\)} $line -> edge name]} {
        dict set tables $pin $name 1
    }
}
close $channel

# Find each output's load axes in the model
set output_axes [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $tables $name]} continue
    foreach name_of_template [dict keys [dict get $tables $name]] {
        if {![dict exists $load_axes $name_of_template]} continue
        set axis [dict get $axes $name_of_template [dict get $load_axes $name_of_template]]
        if {![dict exists $capacitances $name] || [llength $axis] < 2} {
            error "view_check_ports_flat: cannot read the load axis of $name in $::env(CHECK_LIB)"
        }
        dict set output_axes $name $axis 1
    }
}

# Read the external load of each output
set loads [dict create]
set channel [open $applied]
foreach line [split [read $channel] \n] {
    if {![regexp {^set_load\s} $line]} continue
    if {![regexp {^set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^\}]+)\}\]\s*$} $line -> load names]} {
        error "view_check_ports_flat: cannot read $applied: $line"
    }
    foreach name $names {
        dict set loads $name $load
    }
}
close $channel

# Measure the load interpolation of each output
# The model draws a straight line between the points of its load axis, while the flat delay bends
# with the driving cell's tables and the extracted wire, most below the first inner point. Each
# output is timed at every point of its axes (less the pin's own capacitance), and the line through
# the two points around its real load is compared with the arrival there. The largest miss over
# both edges and all axes is kept for each side. A load set after the parasitics can be timed
# wrongly, so the arrivals must come back once the load is restored.
set keys {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall}
set bends [dict create]
dict for {name port_axes} $output_axes {
    set port [get_ports $name]
    set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0}]
    set capacitance [dict get $capacitances $name]
    set position [expr {$capacitance + $load}]
    set base [lmap key $keys {get_property $port $key}]
    set untimed 0
    foreach value $base {
        if {![string is double -strict $value] || abs($value) > 1e9} {
            set untimed 1
        }
    }
    if {$untimed} {
        dict set bends $name {0 0}
        continue
    }
    set misses {0 0}
    foreach axis [dict keys $port_axes] {
        set points {}
        foreach point $axis {
            if {$point < $capacitance - 1e-4} {
                error "view_check_ports_flat: the load axis of $name starts below its capacitance $capacitance"
            }
            set_load -pin_load [expr {max(0.0, $point - $capacitance)}] $port
            lappend points [lmap key $keys {get_property $port $key}]
        }
        set_load -pin_load $load $port
        set last [expr {[llength $axis] - 2}]
        for {set k 0} {$k < $last && $position > [lindex $axis $k+1]} {incr k} {}
        lassign [lrange $axis $k $k+1] x0 x1
        for {set column 0} {$column < 4} {incr column} {
            set y0 [lindex $points $k $column]
            set y1 [lindex $points $k+1 $column]
            set line [expr {$y0 + ($y1 - $y0) * ($position - $x0) / ($x1 - $x0)}]
            set side [expr {$column < 2 ? 1 : 0}]
            set miss [expr {abs($line - [lindex $base $column])}]
            lset misses $side [expr {max([lindex $misses $side], $miss)}]
        }
    }
    set again [lmap key $keys {get_property $port $key}]
    foreach before $base after $again {
        if {abs($after - $before) > 0.001} {
            error "view_check_ports_flat: $name times at $after ps after its load was set back, $before ps before"
        }
    }
    dict set bends $name $misses
}
if {![dict size $bends]} {
    error "view_check_ports_flat: $::env(CHECK_LIB) gives no output with a load axis"
}
set bent [lsort -real -decreasing -index 1 [lmap {name misses} $bends {list $name [tcl::mathfunc::max {*}$misses]}]]
puts [format "view_check_ports_flat: measured the load interpolation of %d outputs, at most %.3f ps at %s" \
    [dict size $bends] [lindex $bent 0 1] [lindex $bent 0 0]]

# Hold the other data inputs at their limits
# The model's late arcs of one input are timed with every other data input at the max_transition
# that the model gives it, while its early arcs see ideal inputs. A slow neighbour slows the gates
# where its logic meets the input's own, so each input's setup slack is timed once more with the
# others held there. The clock pins stay ideal.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set held {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    if {![dict exists $limits $name]} {
        error "view_check_ports_flat: $::env(CHECK_LIB) gives no max_transition for $name"
    }
    set_input_transition -max [dict get $limits $name] $port
    lappend held $name
}
puts "view_check_ports_flat: holding [llength $held] data inputs at their limits from $::env(CHECK_LIB)"

# Time each input at an ideal transition among held neighbours
set shifts [dict create]
foreach name $held {
    set port [get_ports $name]
    set_input_transition -max 0 $port
    set slack [worst_slack $port input max]
    set_input_transition -max [dict get $limits $name] $port
    set ideal [lindex [dict get $figures $name] 0]
    if {$slack eq "INF" || $ideal eq "INF"} {
        if {$slack ne $ideal} {
            error "view_check_ports_flat: $name is timed on one setup side only (ideal $ideal, held $slack)"
        }
        dict set shifts $name 0
        continue
    }
    set credit [lindex [dict get $credits $name] 0]
    dict set figures $name [lreplace [dict get $figures $name] 0 0 [expr {$slack + $credit}]]
    dict set shifts $name [expr {$slack + $credit - $ideal}]
}
set moved [lsort -real -index 1 [lmap {name shift} $shifts {list $name $shift}]]
puts [format "view_check_ports_flat: held inputs move the setup slacks by %.3f to %.3f ps, most at %s" \
    [lindex $moved 0 1] [lindex $moved end 1] [lindex $moved 0 0]]

# Write the table
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set clocks [expr {[dict exists $port_clocks $name] ? [dict keys [dict get $port_clocks $name]] : {}}]
    lassign [dict get $figures $name] setup hold
    lassign [dict get $credits $name] setup_credit hold_credit
    set values [list $setup $setup_credit $hold $hold_credit]
    if {$setup ne "INF" || $hold ne "INF"} {
        incr timed
    }
    set shift [expr {[dict exists $shifts $name] ? [dict get $shifts $name] : 0}]
    set misses [expr {[dict exists $bends $name] ? [dict get $bends $name] : {0 0}}]
    puts $output [list port $name $direction $clocks {*}$values $shift {*}$misses]
}
close $output
file rename -force $table.new $table
puts "view_check_ports_flat: wrote $table with [llength [get_ports *]] ports, $timed of them timed"
