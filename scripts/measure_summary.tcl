# Summary of the own measurements

set folder [lindex $argv 0]
set target [expr {$argc > 1 ? [lindex $argv 1] : "$folder/summary.txt"}]
set corners {slow fast}
set modes {func capture}
set failed 0
set out {}

# Record a fault of the summary itself
proc fault {text} {
    global failed out
    lappend out "FAIL  $text"
    incr failed
}

# Read one log into its measurement lines
# Each script prefixes its lines with its name. A line with that prefix that matches none of the
# script's forms counts as a fault, as does a log without its closing count.
proc read_log {log script forms expected} {
    global failed out
    if {![file exists $log]} {
        fault "$log is missing"
        return
    }
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set verdicts {}
    set closing ""
    foreach line $lines {
        if {![string match "$script: *" $line]} continue
        set body [string range $line [string length "$script: "] end]
        if {[regexp {^(PASS|FAIL)  (.+?): (.+)$} $body -> result name detail]} {
            dict set verdicts $name $result
            lappend out "$result  $name: $detail"
            if {$result eq "FAIL"} {
                incr failed
            }
        } elseif {[regexp {^([0-9]+) passed, ([0-9]+) failed$} $body -> passes fails]} {
            set closing [list $passes $fails]
        } elseif {[string match "reading *" $body]} {
            continue
        } else {
            set known 0
            foreach form $forms {
                if {[regexp $form $body]} {
                    set known 1
                }
            }
            if {$known} {
                lappend out "      $body"
            } else {
                fault "unparsed line in $log: $body"
            }
        }
    }

    # Require each expected verdict and the closing count
    foreach name $expected {
        if {![dict exists $verdicts $name]} {
            fault "$name is missing from $log"
        }
    }
    if {$closing eq ""} {
        fault "$log has no closing count, so $script did not finish"
    } elseif {[lindex $closing 0] + [lindex $closing 1] != [dict size $verdicts]} {
        fault "$log counts [lindex $closing 0] passed and [lindex $closing 1] failed for [dict size $verdicts] verdicts"
    }
}

# Clock trees
lappend out "Clock trees, insertion delay at most 350 ps and skew at most 80 ps"
foreach corner $corners {
    foreach mode $modes {
        set expected [list "parasitics $mode $corner"]
        foreach clock {frl_clk pix_clk} {
            lappend expected "$clock insertion $mode $corner" "$clock skew $mode $corner" "$clock macro lateness $mode $corner"
        }
        read_log $folder/clock_trees_${mode}_$corner.log clock_tree_figures \
            {{^(frl|pix)_clk (func|capture) (slow|fast): [0-9]+ flops }} $expected
    }
}

# Register clock
lappend out "" "Register clock, pulse width at the APB registers and APB port slack"
foreach corner $corners {
    foreach {mode clock} {func apb_clk shift scan_clk} {
        set expected {}
        foreach name {parasitics multiplexer "clock path" "register pins" arrivals "pulse checks"} {
            lappend expected "$name $mode $corner"
        }
        lappend expected "$clock pulse $mode $corner"
        if {$mode eq "func"} {
            foreach side {"inputs setup" "inputs hold" "outputs setup" "outputs hold"} {
                lappend expected "APB $side $corner"
            }
        }
        read_log $folder/register_clock_${mode}_$corner.log register_clock_figures \
            [list "^$clock (path|pulse|tree) $mode $corner: "] $expected
    }
}

# Cells and outline
lappend out "" "Cells and outline"
read_log $folder/cells.log cell_figures {{^[0-9]+ cells, [0-9]+ SLVT, } {^[0-9]+ spare cells and [0-9]+ tie cells in } {^cells by kind: }
    {^spare group [a-z]+_clk [0-9]+: [0-9]+ free, [0-9]+ in use$} {^[0-9]+ spares in use}} \
    {slvt_share spares aspect utilisation}

# Clock controller gates
lappend out "" "Clock controller gates, capture constraints with the PLL gate's enable free"
foreach corner $corners {
    set expected [list "parasitics $corner"]
    foreach controller {u_occ_frl u_occ_pix} {
        lappend expected "$controller setup $corner" "$controller hold $corner"
    }
    read_log $folder/occ_gating_$corner.log occ_gating {} $expected
}

# Macro clock gates
lappend out "" "Macro clock gates, functional constraints at the full clock rates"
foreach corner $corners {
    set expected [list "parasitics $corner" "gates $corner" "gate enables setup $corner" "gate enables hold $corner"]
    read_log $folder/macro_gating_$corner.log macro_gating {{^\S+ (setup|hold) (slow|fast) \S+: slack }} $expected
}

# Write the summary
lappend out "" [expr {$failed ? "measure: FAIL, $failed faults" : "measure: PASS"}]
set channel [open $target w]
puts $channel [join $out \n]
close $channel
puts [join $out \n]
exit [expr {$failed ? 1 : 0}]
