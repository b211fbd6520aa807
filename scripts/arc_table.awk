# List the arcs of a report_dcalc log, one line each: the arc, its delay from the table and the
# delay that the timer adds for inputs that switch together (0 where it adds none). Fails on a log
# without arcs.
/^view_correlate_arc: arcs from / { from = $4 }
/^[A-Z][0-9]* [v^] -> [A-Z]+ [v^]$/ { flush(); arc = $0; delay = ""; together = "0" }
/^Delay = / { delay = $3 }
/^Inputs that switch together: delay / { together = $6; sub(/,$/, "", together) }
function flush() {
    if (arc != "" && delay != "") { printf "%-14s %9.2f %7.2f\n", arc, delay, together; count++ }
    arc = ""
}
END {
    flush()
    if (!count) { print "arc_table: FAIL, no arcs in " FILENAME; exit 1 }
}
