# Port model against flat timing

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_LIB)
set work $::env(CHECK_WORK)
file mkdir $work
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "view_check_ports_model: PASS  $name: $detail"
        incr passed
    } else {
        puts "view_check_ports_model: FAIL  $name: $detail"
        incr failed
    }
}

# Stop with a failure
proc give_up {name detail} {
    verdict $name 0 $detail
    puts "view_check_ports_model: $::passed passed, $::failed failed"
    exit 1
}

# Read a whole file
proc read_text {path} {
    if {![file exists $path] || [file size $path] == 0} {
        give_up "read [file tail $path]" "$path is missing or empty"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Show a few names of a long list
proc some {names} {
    if {![llength $names]} {
        return none
    } elseif {[llength $names] > 6} {
        return "[join [lrange $names 0 5] {, }] and [expr {[llength $names] - 6}] more"
    }
    return [join $names {, }]
}

# Clock pins of each mode
# Clock pins carry pulse width and tree delay arcs, which the flow's own view check requires, and
# are left out of the comparison. The supply pins are not signal pins of the model.
set mode $::env(CHECK_MODE)
set mode_clocks {func {frl_clk pix_clk apb_clk} shift {scan_clk frl_clk pix_clk} capture {frl_clk pix_clk scan_clk}}
if {![dict exists $mode_clocks $mode]} {
    give_up "mode" "no ports are listed for the mode '$mode'"
}
set excluded [dict create]
foreach name [dict get $mode_clocks $mode] {
    dict set excluded $name "clock"
}
puts "view_check_ports_model: left out in $mode, clock pins: [join [dict get $mode_clocks $mode] {, }]"

# Ports without an arc in each mode
# These must have neither a check in the flat netlist nor an arc in the model. Case analysis holds
# the test controls and scan inputs that a mode does not use, and a false path cuts scan_out
# outside shift. A port whose every path ends in a bound that ignores clock latency keeps that
# bound in the constraints alone, as the reset pins do outside shift and the capture selects in
# shift, which reach only the clock controllers' counters. The register map leaves some data
# inputs unread.
set scan_inputs {}
set scan_outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend scan_inputs "scan_in\[$bit\]"
    lappend scan_outputs "scan_out\[$bit\]"
}
set resets {frl_rst_n pix_rst_n apb_rst_n}
set unread {apb_paddr[0] apb_paddr[1] apb_pwdata[24] apb_pwdata[25] apb_pwdata[26] apb_pwdata[27]
    apb_pwdata[28] apb_pwdata[29] apb_pwdata[30]}
set arcless [dict create \
    func [list \
        "held by case analysis" [concat {scan_clk scan_en test_mode test_capture_frl test_capture_pix} $scan_inputs] \
        "cut by a false path" $scan_outputs \
        "bounded with clock latency ignored" $resets \
        "unread" $unread] \
    shift [list \
        "held by case analysis" {apb_clk test_mode} \
        "bounded with clock latency ignored" {test_capture_frl test_capture_pix} \
        "unread" $unread] \
    capture [list \
        "held by case analysis" [concat {apb_clk scan_en test_mode test_capture_frl test_capture_pix} $scan_inputs] \
        "cut by a false path" $scan_outputs \
        "bounded with clock latency ignored" $resets \
        "unread" $unread]]
set untimed [dict create]
foreach {reason names} [dict get $arcless $mode] {
    foreach name $names {
        dict set untimed $name $reason
    }
    puts "view_check_ports_model: without a check or an arc in $mode, $reason: [join $names {, }]"
}

# Read the flat slacks
set flat [dict create]
set references [dict create]
foreach line [split [read_text $::env(CHECK_TABLE)] \n] {
    if {$line eq ""} continue
    if {[lindex $line 0] eq "clock" && [llength $line] == 5
        && [string is double -strict [lindex $line 3]] && [string is double -strict [lindex $line 4]]} {
        lassign $line - clock pin late early
        dict set references $clock [dict create pin $pin late $late early $early]
    } elseif {[lindex $line 0] eq "port" && [llength $line] == 11 && [lindex $line 2] in {input output}
        && [lsearch -not -regexp [lrange $line 4 7] {^(INF|-?[0-9.]+(e-?[0-9]+)?)$}] < 0
        && [lsearch -not -regexp [lrange $line 8 10] {^-?[0-9.]+(e-?[0-9]+)?$}] < 0} {
        lassign $line - name direction clocks setup setup_credit hold hold_credit shift setup_bend hold_bend
        dict set flat $name [dict create direction $direction clocks $clocks setup $setup hold $hold \
            setup_credit $setup_credit hold_credit $hold_credit shift $shift \
            setup_bend $setup_bend hold_bend $hold_bend]
    } else {
        give_up "read flat slacks" "unread line in $::env(CHECK_TABLE): $line"
    }
}
if {![dict size $flat] || ![dict size $references]} {
    give_up "read flat slacks" "$::env(CHECK_TABLE) holds no ports or no reference registers"
}
puts "view_check_ports_model: read flat slacks of [dict size $flat] ports and [dict size $references] reference registers"

# Collect the model's templates and arcs
# Each timing group must name its type, and every group but a clock tree path its related pin.
# Table values may run over several lines, up to the closing parenthesis.
set text [read_text $model]
set templates [dict create]
set arcs [dict create]
set pin ""
set template ""
set table ""
set groups 0
set faults {}
foreach line [split $text \n] {
    if {$table ne ""} {
        append values $line
        if {[string match *)* $line]} {
            set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row {"}] ,}]
            set last [lindex [dict get $arcs $pin] end]
            dict lappend last tables [list $table $table_template $rows]
            dict set arcs $pin [lreplace [dict get $arcs $pin] end end $last]
            set table ""
        }
        continue
    }
    if {[regexp {^\s*lu_table_template\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set template $name
        dict set templates $template [dict create]
    } elseif {$template ne "" && [regexp {^\s*(variable_[12])\s*:\s*([a-z_]+)\s*;} $line -> key value]} {
        dict set templates $template $key $value
    } elseif {$template ne "" && [regexp {^\s*(index_[12])\s*\(\s*"([^"]*)"\s*\)} $line -> key value]} {
        dict set templates $template $key [split $value ,]
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
        set template ""
        set pin $name
        if {[dict exists $arcs $pin]} {
            lappend faults "second pin group $pin"
        }
        dict set arcs $pin {}
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        incr groups
        if {$pin eq ""} {
            lappend faults "timing group outside a pin"
            set pin "-"
        }
        dict lappend arcs $pin [dict create related "" type "" early 0 tables {}]
    } elseif {$pin ne "" && [regexp {^\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;} $line -> key value]} {
        set last [lindex [dict get $arcs $pin] end]
        dict set last [dict get {related_pin related timing_type type sdf_cond early} $key] $value
        dict set arcs $pin [lreplace [dict get $arcs $pin] end end $last]
    } elseif {$pin ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*"?([^")]+)"?\s*\)} \
        $line -> table table_template]} {
        set values ""
    }
}
set counted 0
dict for {name list} $arcs {
    foreach arc $list {
        incr counted
        if {[dict get $arc type] eq "" || ([dict get $arc related] eq "" && ![string match *clock_tree_path [dict get $arc type]])} {
            lappend faults "incomplete timing group on $name"
        }
        foreach entry [dict get $arc tables] {
            lassign $entry kind name rows
            if {$name ne "scalar" && ![dict exists $templates $name index_1]} {
                lappend faults "unknown template $name on $name"
            }
            if {![llength $rows] || [lsearch -not -regexp [concat {*}$rows] {^-?[0-9.]+(e-?[0-9]+)?$}] >= 0} {
                lappend faults "unread $kind values on $name"
            }
        }
    }
}
set opening [regexp -all {\{} $text]
set closing [regexp -all {\}} $text]
if {$opening != $closing} {
    lappend faults "$opening opening and $closing closing braces"
}
if {![regexp {cell\s*\(\s*"?frltx"?\s*\)} $text]} {
    lappend faults "no cell frltx"
}
verdict "model read" [expr {![llength $faults] && $counted == $groups && $groups > 0}] \
    "[dict size $arcs] pins, $groups timing groups, [dict size $templates] templates in $model, faults: [some $faults]"

# Bound the load interpolation of a pin's output arcs
# Between two load points the model's delay is a straight line, while the timer follows the
# driving cell's own tables and the extracted wire. The error of a straight line over a bracket of
# width h is at most h * h / 4 times the second divided difference of the quadratic through the
# bracket's neighbouring points, taken here at every bracket and row so that the bound holds at any load.
proc load_bound {arcs} {
    global templates
    set bound 0.0
    foreach arc $arcs {
        foreach entry [dict get $arc tables] {
            lassign $entry kind name rows
            if {$kind ni {cell_rise cell_fall}} continue
            set axis index_1
            if {[dict exists $templates $name variable_2]
                && [dict get $templates $name variable_2] eq "total_output_net_capacitance"} {
                set axis index_2
            }
            set loads [dict get $templates $name $axis]
            if {$axis eq "index_1" && [llength $rows] > 1} {
                set columns {}
                for {set column 0} {$column < [llength [lindex $rows 0]]} {incr column} {
                    lappend columns [lmap row $rows {lindex $row $column}]
                }
                set rows $columns
            }
            foreach row $rows {
                for {set k 1} {$k < [llength $loads] - 1} {incr k} {
                    lassign [lrange $loads $k-1 $k+1] x0 x1 x2
                    lassign [lrange $row $k-1 $k+1] y0 y1 y2
                    set second [expr {abs((($y2 - $y1) / ($x2 - $x1) - ($y1 - $y0) / ($x1 - $x0)) / ($x2 - $x0))}]
                    set bound [expr {max($bound, $second * max(($x1 - $x0) ** 2, ($x2 - $x1) ** 2) / 4.0)}]
                }
            }
        }
    }
    return $bound
}

# Write a wrapper around the model
# It has the block's ports, each joined to the pin of the same name.
set netlist [read_text $::env(CHECK_NETLIST)]
set declaration {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;}
set declarations [regexp -all -inline -line $declaration $netlist]
set names {}
set wrapper [open $work/wrapper.v w]
set body ""
foreach {line direction range name} $declarations {
    lappend names $name
    append body "  $direction $range$name;\n"
}
puts $wrapper "module frltx_wrapper ([join $names {, }]);"
puts -nonewline $wrapper $body
puts $wrapper "  frltx u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
if {![llength $names]} {
    give_up "wrapper" "no port declarations in $::env(CHECK_NETLIST)"
}

# Require constraints without driving cells
# The model is written without them, and a driving cell would see the model's pin as one lumped
# load where the flat netlist has the extracted wire.
set constraints [read_text $::env(CHECK_SDC)]
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
    give_up "wrapper constraints" "$::env(CHECK_SDC) sets driving cells"
}

# Write the constraints of the wrapper
# The budgets count from the reference register's clock arrival in the flat netlist. The wrapper
# has no registers, so each budget is moved by that arrival: an input's by the late arrival for
# setup and the early one for hold, an output's by the early arrival for setup and the late one
# for hold, and a delay given for both sides is split into the two. Lines on inner pins have
# nothing to act on and are left out.
set budgets [dict create]
set dropped {}
set unknown {}
set lines {}
foreach line [split $constraints \n] {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set budgets $variable $clock
        continue
    }
    if {[regexp {get_pins} $line]} {
        lappend dropped [string trim $line]
        continue
    }
    if {[regexp {^\s*(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?(\S+)\s+(.+)$} $line \
        -> command kind variable side value ports]} {
        if {![dict exists $budgets $variable] || ![dict exists $references [dict get $budgets $variable]]
            || ![string is double -strict $value]} {
            lappend unknown [string trim $line]
            continue
        }
        set clock [dict get $budgets $variable]
        foreach side [expr {$side eq "" ? {max min} : $side}] {
            set arrival [dict get $references $clock [expr {($kind eq "input") == ($side eq "max") ? "late" : "early"}]]
            set moved [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
            lappend lines "$command -clock $clock -$side $moved $ports"
        }
        continue
    }
    if {[regexp {at_mean_arrival|\{\*\}} $line]} {
        lappend unknown [string trim $line]
        continue
    }
    lappend lines $line
}
if {[llength $unknown]} {
    give_up "wrapper constraints" "unread budget lines: [some $unknown]"
}
set sdc [open $work/wrapper_$corner.sdc w]
puts $sdc [join $lines \n]
close $sdc
foreach line $dropped {
    puts "view_check_ports_model: left out on inner pins: $line"
}

# Time the wrapper at this corner
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_liberty $model
read_verilog $work/wrapper.v
link_design frltx_wrapper
read_sdc $work/wrapper_$corner.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Find the outputs that each input reaches through a combinational arc
set reached [dict create]
dict for {output list} $arcs {
    foreach arc $list {
        if {[string match combinational* [dict get $arc type]]} {
            dict set reached [dict get $arc related] $output 1
        }
    }
}

# Compare each data port
# The model's slack must equal the flat slack less the side's clock path credit, which the model
# cannot take. An input's flat setup slack is the one with the other data inputs held at their
# limits, as the model's late arcs assume, and the move from ideal inputs is shown beside it. Both
# sessions drive the ports ideally, so every input check is looked up at the first point of its
# transition axes, and the tolerance is half the last digit that the model prints (0.005 ps) and
# 0.001 ps for the single-precision sums near 5 ns. An output adds its load interpolation error,
# the larger of the bound from the model's own points and the miss that the flat netlist shows at
# the port's real load.
set clock_ports [dict create frl_clk frl_clk pix_clk pix_clk apb_clk apb_clk scan_clk scan_clk]
set rounding 0.006
set worst [dict create]
set outside {}
set differing {}
set unclocked {}
set missing {}
set compared 0
foreach name [lsort -dictionary [dict keys $flat]] {
    if {[dict exists $excluded $name]} continue
    set port [dict get $flat $name]
    set direction [dict get $port direction]

    # Require no check and no arc on a port that the mode leaves untimed
    set clocks [dict get $port clocks]
    set related {}
    set inputs {}
    set pin_arcs [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    foreach arc $pin_arcs {
        if {[string match combinational* [dict get $arc type]]} {
            lappend inputs [dict get $arc related]
        } else {
            lappend related [dict get $arc related]
        }
    }
    set related [lsort -unique $related]
    set inputs [lsort -unique $inputs]
    if {[dict exists $untimed $name]} {
        set reason [dict get $untimed $name]
        if {[llength $related] || [llength $inputs]} {
            lappend differing "$name ($reason, but the model has arcs to {[concat $related $inputs]})"
        }
        if {[dict get $port setup] ne "INF" || [dict get $port hold] ne "INF"} {
            lappend differing "$name ($reason, but timed in the flat netlist)"
        }
        continue
    }

    # Require arcs that name the port's own clock
    # A combinational arc must start at a data input of the same clock, as the reset pins reach
    # the handshake outputs in shift.
    if {![llength $related]} {
        lappend missing $name
        continue
    }
    if {[llength $clocks] != 1 || $related ne [dict get $clock_ports $clocks]} {
        lappend unclocked "$name (arcs to {$related}, constrained on {$clocks})"
        continue
    }
    foreach input $inputs {
        if {![dict exists $flat $input] || [dict get $flat $input direction] ne "input"
            || [dict get $flat $input clocks] ne $clocks || [dict exists $untimed $input]} {
            lappend unclocked "$name (a combinational arc from $input, constrained on {$clocks})"
        }
    }

    # Bound the load interpolation of the port
    # An input's path through a combinational arc ends at an output, so the input takes the
    # bound and the measured miss of every output that it reaches.
    set bound 0
    set bends [dict create setup [dict get $port setup_bend] hold [dict get $port hold_bend]]
    if {$direction eq "output"} {
        set bound [load_bound $pin_arcs]
    } else {
        if {[dict exists $reached $name]} {
            foreach output [dict keys [dict get $reached $name]] {
                set bound [expr {max($bound, [load_bound [dict get $arcs $output]])}]
                foreach side {setup hold} {
                    dict set bends $side [expr {max([dict get $bends $side], [dict get $flat $output ${side}_bend])}]
                }
            }
        }
        foreach arc $pin_arcs {
            foreach entry [dict get $arc tables] {
                set name_of_template [lindex $entry 1]
                if {$name_of_template eq "scalar"} continue
                foreach axis {index_1 index_2} {
                    if {[dict exists $templates $name_of_template $axis]
                        && [lindex [dict get $templates $name_of_template $axis] 0] != 0} {
                        lappend differing "$name ($name_of_template $axis starts above 0 ps)"
                    }
                }
            }
        }
    }

    # Compare the slacks side by side
    set wrapped [get_ports $name]
    foreach side {setup hold} delay {max min} {
        set flat_slack [dict get $port $side]
        set model_slack [get_property $wrapped slack_$delay]
        if {![string is double -strict $model_slack] || abs($model_slack) > 1e9} {
            set model_slack INF
        }
        if {$flat_slack eq "INF" || $model_slack eq "INF"} {
            if {$flat_slack ne $model_slack} {
                lappend differing "$name $side (flat $flat_slack, model $model_slack)"
            }
            continue
        }
        incr compared
        set credit [dict get $port ${side}_credit]
        set difference [expr {$model_slack - ($flat_slack - $credit)}]
        set tolerance [expr {$rounding + max($bound, [dict get $bends $side])}]
        set ok [expr {abs($difference) <= $tolerance}]
        set shift [expr {$side eq "setup" ? [dict get $port shift] : 0}]
        set row "%-16s %-6s %-5s flat %9.3f held %6.3f credit %6.3f model %9.3f difference %8.3f bend %6.3f tolerance %6.3f ps%s"
        puts "view_check_ports_model: [format $row $name $direction $side $flat_slack $shift $credit $model_slack \
            $difference [dict get $bends $side] $tolerance [expr {$ok ? "" : "  OUTSIDE"}]]"
        if {!$ok} {
            lappend outside [format "%s %s %+.3f ps" $name $side $difference]
        }

        # Keep the worst of each group
        regsub {\[[0-9]+\]$} $name {[*]} group
        set key "$group $side"
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 1])} {
            dict set worst $key [list $name $difference $tolerance $credit]
        }
    }
}
dict for {key entry} $worst {
    puts [format "view_check_ports_model: worst of %-20s %-16s %+8.3f ps, tolerance %.3f ps, credit %.3f ps" $key {*}$entry]
}
verdict "arcs $mode $corner" [expr {![llength $missing]}] \
    "data ports without an arc in the model: [some $missing]"
verdict "related pins $mode $corner" [expr {![llength $unclocked]}] \
    "data ports whose arcs name another clock than their constraints: [some $unclocked]"
verdict "checked sides $mode $corner" [expr {![llength $differing] && $compared > 0}] \
    "$compared sides compared, faults: [some $differing]"
verdict "slacks $mode $corner" [expr {![llength $outside] && $compared > 0}] \
    "$compared sides compared, outside their tolerance: [llength $outside] [some $outside]"

puts "view_check_ports_model: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
