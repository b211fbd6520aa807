# Hand-off slacks against the sign-off report

package require json
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "view_check_signoff_slacks: PASS  $name: $detail"
        incr passed
    } else {
        puts "view_check_signoff_slacks: FAIL  $name: $detail"
        incr failed
    }
}

# Finish with the count
proc finish {} {
    puts "view_check_signoff_slacks: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# Read the sign-off figures
# The report gives every figure in ns, with each mode's and corner's slacks under names of their own.
set files [lassign $argv report]
if {![file exists $report] || [file size $report] == 0} {
    verdict "sign-off report" 0 "$report is missing or empty"
    finish
}
set channel [open $report]
if {[catch {json::json2dict [read $channel]} document]} {
    close $channel
    verdict "sign-off report" 0 "$report cannot be read: $document"
    finish
}
close $channel
if {![dict exists $document figures] || ![dict exists $document figures period_ns]} {
    verdict "sign-off report" 0 "$report has no figures or no period_ns"
    finish
}
set signed [dict get $document figures]

# Take the record tolerance
# The record check allows a slack 2% of the period, and the main period is the functional link
# clock's.
set period [expr {[dict get $signed period_ns] * 1000.0}]
set tolerance [expr {0.02 * $period}]
puts [format "view_check_signoff_slacks: tolerance %.1f ps, 2%% of the %.1f ps period" $tolerance $period]

# Compare each run's worst slacks
# A corner is matched by its own name or by the name sign-off gives it, and nothing else.
set aliases {slow {slow SS ss} typical {typical TT tt} fast {fast FF ff}}
foreach file $files {
    set label [file rootname [file tail $file]]
    if {![file exists $file] || [file size $file] == 0} {
        verdict "figures $label" 0 "$file is missing or empty, so the run gave no slacks"
        continue
    }
    set channel [open $file]
    set line [string trim [read $channel]]
    close $channel
    if {[llength $line] != 4 || ![dict exists $aliases [lindex $line 1]]} {
        verdict "figures $label" 0 "unread line in $file: $line"
        continue
    }
    lassign $line mode corner setup hold
    foreach side {setup hold} ours [list $setup $hold] {
        set names {}
        foreach alias [dict get $aliases $corner] {
            if {[dict exists $signed ${side}_slack_${mode}_${alias}_ns]} {
                lappend names ${side}_slack_${mode}_${alias}_ns
            }
        }
        if {[llength $names] != 1} {
            verdict "$side $mode $corner" 0 "no single sign-off figure for $mode at $corner (found: $names)"
            continue
        }
        set theirs [dict get $signed [lindex $names 0]]
        if {![string is double -strict $ours] || ![string is double -strict $theirs]} {
            verdict "$side $mode $corner" 0 "unread slack, $ours ps here and $theirs ns in [lindex $names 0]"
            continue
        }
        set theirs [expr {$theirs * 1000.0}]
        set difference [expr {$ours - $theirs}]
        verdict "$side $mode $corner" [expr {abs($difference) <= $tolerance}] \
            [format "%.2f ps here, %.2f ps in %s, difference %+.2f ps" $ours $theirs [lindex $names 0] $difference]
    }
}
if {![llength $files]} {
    verdict "figures" 0 "no runs to compare"
}
finish
