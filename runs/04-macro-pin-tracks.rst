Macro pin tracks, port buffers and hold margin
==============================================

The layout of the first full pass was rebuilt with the fixes that its sign-off called for, from the flow
of commit e9daf1b (macro placement against the M5 tracks, port buffers, reset delay cells, scan_in
buffers, a hold margin of 20 ps), and signed off whole again.

The router's violations had one cause. The large register file's M4 supply rails end 48 nm inside its
pin edge, past its own M4 obstruction, and the column pitch of 14.364 um is no whole number of M5 track
pitches, so each macro column met the M5 tracks at another offset. In the east column an M5 track ran
over the pins, and the router's via there came within 21 nm of a rail end. Each macro now moves east by
whole sites until the next M5 track lies 12 to 20 nm beyond its pins, and the floorplan check holds every
macro to that.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - this run
   * - router violations
     - 698
     - 0
   * - routing, drc, lvs
     - fail, fail, fail
     - pass, pass, pass
   * - ports without a buffer
     - 155
     - 3 (scan_clk, test_capture_frl, test_capture_pix)
   * - removal in shift mode, worst
     - -12.6 ps
     - met
   * - hold in shift mode at FF, worst
     - -8.9 ps, 203 endpoints
     - -4.6 ps, 34 endpoints
   * - setup, worst of all modes and corners
     - +166 ps
     - +87 ps
   * - utilisation
     - 50.7%
     - about 51.6%

Sign-off gave 26 checks passed and 3 failed::

    FAIL  electrical   18 of 19 items passed, 577 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_clk, test_capture_frl, test_capture_pix
    FAIL  slack        65 of 66 items passed, 581 s
            fail hold/shift/FF: -0.004558 ns (at least 0), pkt_tdata[3] to u_pkt_ingress.wr_data[3]$_DFFE_PP_/D; 34 of 12422 endpoints miss
    ERROR record       0 of 1 items passed, 0 s

The port command leaves out clock inputs and the inputs that the functional constraints hold constant,
so those three ports now get their buffers from the flow directly. The remaining hold misses are input
paths in shift mode, where the ports have no minimum input delay, and the repair stage's estimate still
differed from the extracted layout by up to 5 ps after a margin of 20 ps. The margin is now 30 ps. The
setup slack that the hold buffers cost leaves more than 80 ps at the slow corner.
