# Router stage

# Name the checks that end each stage
# Hold, limits and setup are judged only once the trees are built and repaired, so the early
# stages end on what they can already hold.
set checks {
    floorplan {clocked timed}
    grid {power_grid clocked timed}
    scan_swap {clocked timed}
    place_global {clocked timed}
    scan_stitch {clocked timed}
    place_detail {placement power_grid clocked timed}
    cts_trial {placement clocked timed}
}
set stage $::env(FLOW_STAGE)
check_run [dict get $checks $stage]
source flow/$stage.tcl
