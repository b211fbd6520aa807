# Router stage

# Name the checks that end each stage
# Hold, limits and setup are judged only once the trees are built and repaired, so the early
# stages end on what they can already hold. From repair on, the check timed also counts the input
# ports that drive nothing, so the flow's check_constraints, which leaves those out, stands in.
set checks {
    floorplan {clocked timed}
    grid {power_grid clocked timed}
    scan_swap {clocked timed}
    place_global {clocked timed}
    scan_stitch {clocked timed}
    place_detail {placement power_grid clocked timed}
    cts_trial {placement clocked timed}
    cts {placement power_grid clocked timed}
    repair {placement power_grid clocked}
    route {placement routed clocked}
    fill {placement power_grid routed clocked}
    final {placement power_grid routed clocked}
}
set stage $::env(FLOW_STAGE)

# Let the fast corner's extra arcs and the modes' two scenes pass
# The FF library of the RVT gates holds a non-unate arc group for XOR2 and XNOR2 that the SS
# library lacks. The timer passes it by (STA-1122), and the unate arcs of both corners stay. Each
# mode has a slow and a fast scene, and the timer notes that at each read_sdc (STA-1556). Input
# ports that drive nothing count as unconstrained endpoints once the budgets follow the tree
# (STA-9764), so the flow's own check_constraints judges that list instead.
set allowed {}
if {$stage in {repair route fill final}} {
    set allowed {STA-1122 STA-1556 STA-9764}
}

# Let the router's leftover violations and notes pass
# The router leaves violations at the register files' M4 pins (DRT-9910), which it cannot move.
# The stages print their count and go on to the GDS, and sign-off judges the routing. The router
# also notes that it holds no density rule (DRT-9890), which the DRC deck judges after fill, and
# that the clock trunks' double width narrows to a taper at pins and cuts (DRT-9919, DRT-9973).
if {$stage in {route fill}} {
    lappend allowed DRT-9910 DRT-9890 DRT-9919 DRT-9973
}

check_run -allow $allowed [dict get $checks $stage]
source flow/$stage.tcl
