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

# Record each port's worst slacks
# Each path group gives its own worst path, and the least slack of them is kept. The flat netlist
# credits back the pessimism of the clock path that the launching register shares with an
# output's reference register, so the credit of the worst path is recorded with its slack.
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set clocks [expr {[dict exists $port_clocks $name] ? [dict keys [dict get $port_clocks $name]] : {}}]
    set figures {}
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side]
        }
        set slack INF
        set credit 0
        foreach end $ends {
            set end_slack [get_property $end slack]
            if {![string is double -strict $end_slack] || abs($end_slack) > 1e9} continue
            if {$slack eq "INF" || $end_slack < $slack} {
                set slack $end_slack
                set credit [expr {abs([sta::time_sta_ui [$end crpr]])}]
            }
        }
        lappend figures $slack $credit
    }
    if {[lindex $figures 0] ne "INF" || [lindex $figures 2] ne "INF"} {
        incr timed
    }
    puts $output [list port $name $direction $clocks {*}$figures]
}
close $output
file rename -force $table.new $table
puts "view_check_ports_flat: wrote $table with [llength [get_ports *]] ports, $timed of them timed"
