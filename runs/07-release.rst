Release 1.0
===========

Release 1.0 is commit d8ad515. A fresh clone of it, with an empty build folder, was rebuilt by
``make signoff`` from synthesis on eight threads pinned to eight cores (29 minutes), and then signed off
with the release bars (``signoff run signoff/frltx.toml --release``, 13 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF is identical to run 6's, so every sign-off figure and every own measurement of run 6
stands for the release, and layout.png, drawn again from this run's DEF, is identical to the committed
one. The whole sign-off inside ``make signoff`` also gave SIGNOFF PASS with 29 checks. The GDS differs from
run 6's file only in its time stamps.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - make measure and its bad-input test
     - pass: insertion delay 205.9 / 230.0 ps at SS and 126.5 / 138.5 ps at FF (frl_clk / pix_clk,
       func and capture), skew 52.4 / 38.2 ps at SS and 31.1 / 24.3 ps at FF, SLVT 1.9%,
       utilisation 52.4% in 134.35 x 83.97 um, OCC gate slack at least 124 ps
   * - clock controller pulses, zero delay and with extracted delays
     - pass: two full-width pulses in 20 phases of each clock; widths 0.508 / 0.851 ns at SS and
       0.503 / 0.847 ns at FF; two planted faults caught
   * - floorplan check, latency, four-state reset, whole frame
     - pass
   * - make paths
     - reported: frl_clk +89.2 ps, pix_clk +124.8 ps, register-file read path +186.8 ps at SS
   * - hand-off views (tests/views)
     - 20 of 23 checks pass, every spoiled view fails; the port models miss at 13 APB sides

Hand-off views
--------------

The abstract matches the routed DEF in size, every pin's layer, edge and position, and covers M1 to M7
over the core. The netlist is proven equal to the final netlist, and the GDS is the file that sign-off's
DRC and LVS read. Each mode's constraints read in a session of hand-off views alone, leave no endpoint
unconstrained, and give sign-off's worst slacks within the record tolerance of 20 ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views / sign-off (ps)
     - hold, views / sign-off (ps)
   * - func and capture, SS
     - +89.2 / +99.1
     - +72.3 / +71.1
   * - func and capture, FF
     - +396.4 / +400.4
     - +25.1 / +23.1
   * - shift, SS
     - +442.8 / +452.2
     - +39.1 / +25.3
   * - shift, FF
     - +708.0 / +712.9
     - +13.8 / +9.9

The ports' timing models were compared with flat timing of the routed netlist, side by side for every
data port at SS, TT and FF, with the same SPEF, budgets and input slews as the model writer uses. The
tolerance is 0.006 ps for inputs, which are read at the first point of each table, and adds for outputs
the measured miss of a straight line between the model's load points. Every video, packet and PHY port
and every APB input agrees. Thirteen APB sides do not::

    view_check_ports_model: FAIL  slacks slow: 680 sides compared, outside their tolerance: 8
        apb_prdata[4] hold -0.439 ps, apb_prdata[9] hold -0.319 ps, apb_prdata[10] hold -0.398 ps,
        apb_prdata[20] hold -0.425 ps, apb_prdata[23] hold -0.381 ps, apb_pready hold -0.297 ps and 2 more
    view_check_ports_model: FAIL  slacks typical: 680 sides compared, outside their tolerance: 1
        apb_prdata[0] setup -0.158 ps
    view_check_ports_model: FAIL  slacks fast: 680 sides compared, outside their tolerance: 4
        apb_prdata[0] setup -0.212 ps, apb_prdata[9] setup -0.194 ps, apb_prdata[23] setup -0.197 ps,
        apb_pready setup -0.202 ps

Eleven of them are APB outputs, where the model reads less slack than flat timing. The model's own table
values differ from flat timing at their own load points by a nearly constant 0.1 to 0.4 ps (late) and
-0.09 ps (early, in the APB clock tree's buffers). Lumped output loads, a double-counted pin load, lumped
clock nets and a different input slew at the output driver were each tried and none reproduces the
values, so the cause is not known. The other two are the rising hold of ``apb_pwdata[2]`` and
``apb_pwdata[8]`` at SS, where the model is 0.007 and 0.009 ps optimistic against 0.006 ps. They vanish
when the timer treats the two apb_clk inputs of the APB clock multiplexer as independent on both sides,
so they follow from the clock reaching the APB registers through two inputs of that one cell. No allowance was added
for either. The item stands in signoff/pending as ``views_port_models``.

The same deviation of the writer's late output tables, up to 0.55 ps on ``phy_data`` and 1.05 ps on
``vid_ready`` and ``pkt_tready``, lies inside those ports' tolerance, which takes the larger of two
estimates of the interpolation error: the measured miss of a straight line between the load points, and
a bound from the curvature of the model's own three points. With the measured miss alone, the PHY outputs
would fail by up to 0.33 ps too.
