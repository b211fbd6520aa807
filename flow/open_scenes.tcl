# Open a checkpoint in every mode and corner

source flow/settings.tcl
set build $::env(FLOW_BUILD)

# Read the kit at both corners
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}

# Copy the macro views for the fast corner
# The register files have one view, and a library name can be read only once, so the fast corner
# reads a copy under a name of its own.
file mkdir $build/kit
foreach lib $fast_libs {
    if {[string match *fakeregfile* $lib]} {
        set name [file rootname [file tail $lib]]
        set source [open $lib]
        set text [read $source]
        close $source
        set lib $build/kit/${name}_fast.lib
        set copy [open $lib w]
        puts -nonewline $copy [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_fast)"]
        close $copy
    }
    lappend fast_corner_libs $lib
    read_liberty -corner fast $lib
}

# Read the design
puts "open: reading $build/$previous.odb"
read_db $build/$previous.odb

# Read the constraints of each mode
# The clock trees are built, so port budgets count from their mean arrival. The functional mode
# takes the two corner scenes, and each test mode gets two of its own before its file is read.
set ::clock_tree_built 1
set modes {func capture shift}
read_sdc -mode func constraints/frltx_func.sdc
foreach mode [lrange $modes 1 end] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_corner_libs
    read_sdc -mode $mode constraints/frltx_$mode.sdc
}

# Widen the input ports' hold window in shift
# Port budgets count from the register nearest the mean arrival of scan_clk. Sign-off picks it in a
# session of one corner, and this two-corner session picks another, which on one layout left the
# ports' hold in shift up to 13 ps short at FF after this session's repair. The flow therefore
# repairs those ports against a window that opens earlier by this margin.
set_mode shift
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min [expr {-$shift_port_hold_margin}] [get_ports {scan_in[*] test_capture_frl test_capture_pix \
    frl_rst_n pix_rst_n apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] vid_data[*] vid_valid \
    vid_sof vid_sol vid_eol pkt_tdata[*] pkt_tvalid pkt_tlast}]
set_mode func
set scenes {slow fast capture_slow capture_fast shift_slow shift_fast}

# Read wire values
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Report the worst paths of each scene
proc report_scenes {stage} {
    foreach scene $::scenes {
        foreach side {max min} {
            puts "$stage: worst $side paths in scene $scene"
            report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end
        }
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}

# Repair slew, load and fanout, behind test_mode too
# test_mode is held in every mode, so no scene gives its nets a slew, and sign-off found a weak
# inverter behind it over the slew limit on a long net. The shift mode, which holds it at 1, frees it
# for the repair and holds it again.
proc repair_design_all {} {
    set_mode shift
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 1 [get_ports test_mode]
    set_mode func
}
