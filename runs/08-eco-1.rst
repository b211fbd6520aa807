ECO 1: register clock multiplexer
=================================

Cause
-----

Release 1.0's register clock multiplexer ``u_apb_clk_mux`` was the ``clock_mux`` wrapper with a
behavioural select. Synthesis merged it with a ``test_mode`` inverter that also drives data logic into
one complex gate, and the tree builder then fed apb_clk to it from two leaves::

    INVx1_ASAP7_75t_R  _18891_ (.A(test_mode), .Y(_04545_))      also drives 4 data pins
    OA222x2_ASAP7_75t_SL _19506_ (.A1(_04545_), .A2(scan_clk_buffered344),
        .B1(test_mode), .B2(clknet_leaf_0_apb_clk),
        .C1(scan_clk_buffered344), .C2(clknet_leaf_1_apb_clk), .Y(_05163_))

With ``test_mode`` low the register clock is the AND of the two leaves, so its high phase is narrowed
by their skew, and the timer sees two clock paths into each of the 143 APB registers. No check failed
on it, but the plan has every clock multiplexer behind a wrapper of kit cells.

Fix
---

``eco/clock_mux.patch`` builds the wrapper from two instantiated kit cells, which synthesis keeps:
``u_select_n`` (INVx1, the select inverted, driving nothing else) and ``u_mux`` (AO22x1,
``clk_out = clk0 & select_n | clk1 & select``). The AO22 is the root of the register tree. Each clock
enters one pin of it, apb_clk on A1 and scan_clk on B1, so the tree builder and the timer see one sink
and one path for each clock. With a static select one AND term is held open and the other shut, and
the output follows the selected clock without a glitch. ``test_mode`` changes only at the entry to and
exit from test, with both clocks parked, as the integration notes say. In shift and capture
``test_mode`` is high, so the APB registers take scan_clk through B1.

Release 1.0's RTL and flow scripts are unchanged. ``make eco_synth`` applies the patch to a copy of the
RTL (build/eco/rtl) and synthesises it (17,911 cells) for the equivalence check, and ``make eco`` runs
``flow/eco.tcl`` on a copy of release 1.0's routed database::

    eco: _19506_ (OA222x2_ASAP7_75t_SL) takes apb_clk on B2 and C2 from clkbuf_leaf_0_apb_clk and clkbuf_leaf_1_apb_clk
    eco: the inverter _18891_ of test_mode drives 4 more pins, so it stays
    eco: removed _19506_, clkbuf_leaf_1_apb_clk and the net clknet_leaf_1_apb_clk
    eco: inserted u_apb_clk_mux.u_select_n (INVx1_ASAP7_75t_R) and u_apb_clk_mux.u_mux (AO22x1_ASAP7_75t_SL) at (104490, 85320)
    eco: unrouted 7 nets: _04545_, _05163_, clknet_0_apb_clk, clknet_leaf_0_apb_clk, scan_clk_buffered344, test_mode, u_apb_clk_mux.select_n
    eco: 0 violations left by the router

The inverter and the AO22 are together exactly as wide as the OA222 (0.648 um), so they take its sites.
The leaf buffer's sites take a DECAPx1 and a DECAPx6. A comparison of the two DEFs finds no other cell
changed and no other net's wiring changed. The stage takes about a minute, and rerun on the same
inputs it gives the same DEF.

Sign-off
--------

``signoff/frltx_eco.toml`` includes the locked limits, takes the ECO's DEF and GDS, the patched RTL's
netlist as files.synth, and release 1.0's routed DEF as the frozen start, keeping the outline, pins,
pin order and placement with ``except`` naming only ``_19506_`` and ``clkbuf_leaf_1_apb_clk``. Its goals
are the ECO's counts, set from the patch before the run.

The first run failed the cells_added goal, which had counted the two fill cells, and the record, which
had no rows for the ECO yet::

    fail cells_added/min: 2 (at least 4)
    SIGNOFF FAIL frltx_eco (not signed off): 28 passed; failed: goals, record

Sign-off does not count fill as added cells, so the goal became 2. The second run, with ``--record``,
wrote the ECO's rows to signoff.csv::

    PASS  frozen       5 of 5 items passed, 242 s
            note: placement: frozen.except allows 2 changes
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS frltx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are 2 cells added, 2 removed, 0 resized, 0 moved and 7 nets rerouted. Setup is
unchanged at +99.1 ps. The worst hold moves from +9.9 to +10.3 ps (shift, FF), because the scan inputs'
reference register sees scan_clk 6 ps earlier.

Register clock, before and after
--------------------------------

From ``scripts/register_clock_figures.tcl`` on both layouts, each corner in a session of its own with
its extracted wires (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, SS
     - ECO, SS
     - release 1.0, FF
     - ECO, FF
   * - apb_clk high phase at the APB registers (half period 2,500)
     - 2,460.7
     - 2,494.7
     - 2,472.5
     - 2,494.9
   * - scan_clk high phase in shift (half period 5,000)
     - 4,948.0
     - 4,990.7
     - 4,968.5
     - 4,995.5
   * - APB inputs, worst setup / hold slack
     - 1,141.7 / 89.1
     - 1,151.8 / 99.1
     - 1,643.0 / 32.5
     - 1,650.0 / 39.5
   * - APB outputs, worst setup / hold slack
     - 1,701.9 / 257.2
     - 1,702.0 / 257.2
     - 1,903.0 / 117.2
     - 1,903.1 / 117.2
   * - apb_clk insertion, mean at the registers / skew
     - 139.5 / 1.3
     - 133.5 / 1.3
     - 88.7 / 2.0
     - 83.0 / 2.0
   * - multiplexer pins that apb_clk reaches
     - 2
     - 1
     - 2
     - 1

The high phase is the timer's minimum pulse width check. In release 1.0 it gets no common path credit,
because the opening and closing edges pass different multiplexer pins. Without that credit the ECO's
narrowing is 17.1 ps at SS and 12.6 ps at FF, against 39.3 and 27.5 ps before.

Port models
-----------

On the ECO's views, ``tests/views`` was run in a work folder: the two APB input holds that missed in
release 1.0 (apb_pwdata[2] and [8] at SS, 0.007 and 0.009 ps against 0.006 ps) now agree, and the typical
corner passes at all 680 sides. Ten APB output sides still miss: six holds at SS (apb_prdata[4] -0.436
ps, 0.06 ps beyond its tolerance of 0.38 ps) and four setups at FF (-0.199 to -0.217 ps). The slow-corner
misses come from the early tables, whose values lie 0.04 to 0.09 ps below flat timing at their own load
points, and the fast-corner ones from the late tables, 0.13 to 0.42 ps above it.

Three hypotheses for the writer's deviation were each tested by a run, on release 1.0's and the ECO's
views:

.. list-table::
   :header-rows: 1

   * - hypothesis
     - run
     - result
   * - the late derate is applied twice, or to the wire as a cell delay
     - ``make probe_writer``: the slow model written under the functional constraints, without derates,
       and with 1.00 / 1.10 derates, each table value against flat timing at the same load
     - rejected: the output tables are the same under all three (the writer writes them without
       derate), and the deviation stays at -0.091 ps early and +1.100 ps late. 5% of the output wire
       delay is 0.06 to 0.08 ps, and 5% of the clock latency 6 to 8 ps, neither near it
   * - the output pin's own capacitance is counted twice
     - flat timing at each load point plus the pin's capacitance
     - rejected: that moves the arrival by -12.2 / -15.9 ps (apb_prdata[4] fall / rise), and a load that
       fits would differ between rise and fall of one pin
   * - common path pessimism removal differs
     - flat slacks with the credit turned off
     - rejected: flat slack moves by exactly the credit (23.54 ps), and the deviation already lies in
       the raw arrivals

With each stage's delay held at its flat value in both sessions, 0.42 ps of vid_ready's late deviation
of +0.89 ps sits at the pix_clk root buffer and 0.33 ps stays inside the writer's table building. The
cause was not found, so no allowance was added and ``views_port_models`` stays in signoff/pending.

Not checked
-----------

The four-state and scan tests use zero-delay cell models, so a glitch on a change of select is not
simulated. The scan test's planted fault on the new multiplexer (the AO22's B2 pin on the inverted
select, caught as no scan_clk pulse at the register tree) was added after run 9, and ran on run 8's
netlist only. The release 1.0 column of the table above was first measured on that layout with the same script in
a work folder; run 9 repeats it by ``make measure LAYOUT=build/flow`` with the same figures.
