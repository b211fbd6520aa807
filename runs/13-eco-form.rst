Release 2.1 in the ECO form
===========================

Release 2.1's layout is that of commit f045048 (run 12). From commit 6fb686a the repository carries
it in the requirements' ECO form: rtl/ is release 2.0's RTL again, byte for byte as in 1314946, the
read enable's one-line change is eco/read_enable.patch, which make applies to a copy in
build/eco/rtl, and the flow builds release 2.0's routed layout from the checkout and checks its DEF
digest before the ECO stage starts from it. Commit 5a203e1 adds the views' new SPEF and the
correlation probe below. The commits after it change CI (65302df), the measurement test (d7f4724),
the tools table (e77334a), one comment of the views' extraction script and the documents; none
changes the RTL, the patch, the flow or the layout.

A fresh clone of 5a203e1, with an empty build folder, and with no step of the build reading the
repository's history, was
rebuilt by ``make signoff`` on eight threads pinned to eight cores (42 minutes)::

    flow: final done in 33 s
    release 2.0: layout built to its digest
    eco: synthesis of the patched RTL started
    eco: ECO stage done in 59 s
    signoff: layout digest 54874c7a1dbd0d11822536d5a78c46be89b77c46e313548c05237d9a5f76ae10  build/flow/11_final.def
    signoff: layout digest 7a302ca454c90f1a91073ab4e83ea413d6816b42924e661c4b019639ba3d3b7b  build/eco/11_final.def
    PASS  design       14 of 14 items passed, 185 s
    PASS  bench        18 of 18 items passed, 173 s
    PASS  frozen       4 of 4 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 600 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_21: 30 passed; not applicable: antenna, rebuilt, levels, faults
    power_split: total                    46.108 mW
    views test: 3 checks FAILED
    measure: PASS
    measure test: FAIL, scripts/clock_tree_figures.tcl passed the bad input of slow_leaf
    occ: PASS
    latency: PASS
    xcheck: PASS in 1 s
    xcheck: PASS in 1 s
    read_enable: PASS
    scan: PASS in 139 s
    macro_clocks: PASS in 104 s
    xcheck: PASS in 4 s
    occ_sdf: PASS in 52 s
    frame: PASS

The three four-state runs are those of rtl/, of the patched copy, and of the patched copy with the ECO
netlist; the read enable test and the whole frame ran on the patched copy. Release 2.0's layout came
out of the checkout's own flow with its published digest, and the ECO layout
with release 2.1's (run 12's, whose sign-off with ``--record`` wrote runs/signoff.csv). Sign-off read
the patched copy for the design, bench, coverage, mutants, equivalence and rtl checks, and passed
and its record check passed on run 12's figures (17 of 17). The views' checks failed on the eight port-model
sides listed in signoff/pending (``views_port_models``), and on no sign-off slack. The measurement
test failed on one of its own bad inputs, which is described below and fixed in d7f4724. The layout
was then signed off with the release bars (``signoff run signoff/frltx_21.toml --release``, 14
minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 162 s
    PASS  slack        66 of 66 items passed, 181 s
    PASS  frozen       4 of 4 items passed, 202 s
    PASS  power        5 of 5 items passed, 458 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  clocks       27 of 27 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 610 s
    PASS  rtl          7 of 7 items passed, 834 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=17989 ... power_mw=46.108 period_ns=1 setup_slack_ns=0.10723 hold_slack_ns=0.015874 ...
    SIGNOFF PASS frltx_21: 30 passed; not applicable: antenna, rebuilt, levels, faults

A second fresh clone, of 790a21b (this record's commit, after the measurement test's fix), repeated
``make signoff`` (41 minutes): release 2.0's layout and the ECO layout came out with the same two
digests, sign-off gave SIGNOFF PASS frltx_21 with 30 checks, power 46.108 mW, and every own script
passed except ``make test_views`` (the eight port-model sides, 20 passed, 3 failed); ``make
test_measure`` passed (17 passed, 0 failed). ``signoff run signoff/frltx_21.toml --release`` on it
gave SIGNOFF PASS with 30 checks, lock, frozen (4 of 4), goals (8 of 8) and record (17 of 17)
included (15 minutes). CI (``.ci/run`` on a clean clone of 790a21b, empty HOME): 7 passed, 0 failed,
838 s, with ``signoff_design_21`` among the steps.

The ECO form
------------

* rtl/packet_buffer.sv equals 1314946's (``git diff 1314946 -- rtl/`` is empty), and the patch
  applied to a copy gives run 12's file byte for byte.
* ``make release20`` checks build/flow/11_final.def against 54874c7a... and stops on a difference;
  ``make eco`` starts from that database. ``make release11`` still unpacks release 1.1's commit, and
  release 1.1's and 1.0's own builds need clones of their commits, so they need the history.
* The patched copy serves signoff/frltx_21.toml (``design = "build/eco/design.json"``, synthesis in
  build/eco/synth), tests/read_enable, the four-state checks of the change (``make test_xcheck_21``
  on the RTL, ``make test_xcheck_final`` on the RTL and the ECO netlist) and the whole-frame run.
  signoff/frltx.toml, ``make`` from synthesis, the equivalence of the placed netlist and the other RTL
  tests read rtl/.
* CI runs sign-off's design and bench on both: ``signoff_design`` on rtl/ and ``signoff_design_21``
  on the patched copy (lock, design and bench, 151 s here).

Correlation of the views with sign-off
--------------------------------------

Run 12's views gave the read enable's path (``pkt_req_valid`` through the pointer logic and the spare
AO22 into ``read_enable``) 82.2 ps of setup slack at SS against sign-off's 107.2 ps. The one tested
hypothesis then was sign-off's own parasitics in the router's timer, which still left 85.8 ps on the
AO22 against sign-off's 75.5 ps. ``make correlate`` times the path in the router's timer and in the
OpenROAD timer (which sign-off runs), on the router's own extraction (the views' SPEF up to run 12)
and on the views' new SPEF, prints the AO22's arcs from the net that its A1 and B1 share, and sets
the results side by side. Its run in the fresh clone, after the release run (a run in the working
checkout on the same views had given the same lines)::

    view_correlate_arc: RESULT router_extraction timer=router slack_ps=82.1866 pin=B1 in_slew_ps=99.5984 load_ff=2.4104 delay_ps=87.5353
    view_correlate_arc: RESULT router_extraction_one_by_one timer=router slack_ps=93.0186 pin=B1 in_slew_ps=99.5984 load_ff=2.4104 delay_ps=76.7036
    view_correlate_arc: RESULT router_extraction_openroad timer=openroad slack_ps=92.9399 pin=B1 in_slew_ps=99.6576 load_ff=2.4104 delay_ps=76.7132
    view_correlate_arc: RESULT views timer=router slack_ps=96.9791 pin=B1 in_slew_ps=94.0598 load_ff=2.2372 delay_ps=84.8558
    view_correlate_arc: RESULT views_one_by_one timer=router slack_ps=107.3311 pin=B1 in_slew_ps=94.0598 load_ff=2.2372 delay_ps=74.5038
    view_correlate_arc: RESULT views_openroad timer=openroad slack_ps=107.2341 pin=B1 in_slew_ps=94.1213 load_ff=2.2372 delay_ps=74.5257
    view_correlate_arc: RESULT views_one_by_one_signoff_order timer=router slack_ps=107.3311 pin=B1 in_slew_ps=94.0598 load_ff=2.2372 delay_ps=74.5038
    spef_compare: router 25608 nets, views 25599 nets, 25599 in both
    spef_compare: total capacitance router 28404.2 fF, views 26141.9 fF, ratio 1.0865
    spef_compare: per-net capacitance ratio median 1.1502, 5th percentile 1.0372, 95th 1.4235
    spef_compare: per-net resistance ratio median 0.9779
    correlate: sign-off setup slack, func at SS: 107.2 ps

The AO22's falling arcs from A1 and B1 (the path's edge), first the router's timer with its table
value and the delay it adds for inputs that switch together, then the OpenROAD timer, on the views'
SPEF (each arc appears once for each of the cell's conditions)::

    A1 v -> Y v        67.25   10.22|A1 v -> Y v        67.26    0.00
    A1 v -> Y v        61.69   10.69|A1 v -> Y v        61.71    0.00
    A1 v -> Y v        64.55   10.47|A1 v -> Y v        64.56    0.00
    B1 v -> Y v        70.96    9.86|B1 v -> Y v        70.98    0.00
    B1 v -> Y v        61.50   10.30|B1 v -> Y v        61.51    0.00
    B1 v -> Y v        68.11    9.86|B1 v -> Y v        68.12    0.00

The rising arcs read 3.97 ps added in the router's timer and none in the OpenROAD timer. Each
hypothesis and its run:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - hypothesis
     - run and reading
     - verdict
   * - The timers take different arcs or input pins through the AO22 (its A1 and B1 share a net).
     - Both take B1 falling on the worst path, and print the same table delays on every arc of A1 and
       B1 within 0.03 ps. The router's timer adds 9.9 to 10.7 ps on each falling arc and 4.0 ps on
       each rising one, for A1 and B1 switching together; the OpenROAD timer adds nothing. With that
       model off (tools/joint_inputs_off.tcl) the router's timer gives 93.0 ps on the router's
       extraction, where the OpenROAD timer gives 92.9 ps, and 107.3 ps on the views' SPEF, where
       the OpenROAD timer gives 107.2 ps and sign-off 107.2 ps.
     - the cause of the AO22's 10.3 ps: a timer model, kept in the views and listed
   * - The timers put different input slew or effective load on the arc.
     - With the same SPEF: input slew 94.06 against 94.12 ps, effective load 2.194 against 2.196 fF,
       load 2.237 fF in both; on the router's extraction 99.60 against 99.66 ps and 2.410 fF.
     - ruled out
   * - The sessions read other Liberty cells, files or orders.
     - Both bind asap7sc7p5t_AO_RVT_SS_nldm_211120/AO22x1_ASAP7_75t_R. Reading the kit's files in
       the sign-off timer's order (AO, INVBUF, OA, SEQ, SIMPLE) gives 107.3311 ps, as the flow's order
       does. The OpenROAD timer found no path until it read copies of the SEQ files without the ICG
       cells' condition on ENA and SE, under which it passes no clock edge through the clock
       controller's gate.
     - ruled out for the AO22; the SEQ copies are a condition of any OpenROAD run on this block
   * - The two extractions differ (the rest of the gap).
     - The router's extraction gives 8.65% more wire capacitance in total than the OpenROAD
       extractor with the same rules file (median per net +15%), and 2% less resistance; on the
       path that is 14.8 ps with joint switching (82.2 against 97.0 ps) and 14.3 ps without (93.0
       against 107.3 ps). A reach of 10 tracks and a context of 5 layers in the router's extraction left its
       capacitance unchanged (a single run in a scratch folder, not in the probe). The OpenROAD
       extractor on the routed DEF with the kit's rules and cut resistances gives a SPEF that equals
       sign-off's parasitics file in capacitance and resistance, net for net (scripts/spef_compare.py
       on the views' new SPEF and sign-off's, ratios 1.0000, a scratch run).
     - fixed: the views' SPEF now comes from the OpenROAD extractor (flow/view_parasitics.tcl)

With the new SPEF, ``make test_views`` passes all twelve sign-off slack comparisons; the largest
difference is the read enable's path, 96.98 against 107.23 ps at SS in func and capture (-10.25 ps,
the joint switching), within the check's 20 ps. ``views_signoff_slacks`` leaves signoff/pending.
The timing models are written in the router's timer with its default, joint switching, and the
integration notes say so.

The new SPEF moved the port-model check: it now lists eight sides, all with the model pessimistic
(apb_prdata[16] and [17] hold and ``pkt_tready`` setup at SS, ``pkt_tready`` setup at TT,
apb_prdata[16] and [17], ``pkt_tready`` and ``vid_ready`` setup at FF, up to 0.44 ps, 0.006 to
0.14 ps beyond tolerances of 0.21 to 0.39 ps), where the router's extraction gave six. The item
stands as ``views_port_models``. The SPEF check of the view generator read only cell pins among the
unannotated drivers; the new file leaves nine unused APB inputs without a wire, and the check now
reads input ports too. On a copy of the slow SPEF without ``vid_sof``'s net, the check named
``vid_sof`` as a loaded driver without parasitics (a scratch run, not kept as a test).

Own measurements on the new SPEF
--------------------------------

The own measurements read the views' SPEF, so their figures move with it (run 12's in brackets):
frl_clk and pix_clk insertion 190.2 and 217.6 ps at SS (191.0, 217.9) and 124.9 and 146.0 ps at FF
(125.1, 146.1); skew 22.9 and 39.3 ps at SS (23.6, 40.1) and 21.3 and 35.6 ps at FF (21.7, 36.0); the
latest macro pin 3.8 ps after the flops' mean in frl_clk and 6.1 ps before it in pix_clk at SS (2.8,
-6.4); macro gate enables at least 416.5 ps setup at SS, the packet buffer's read gates 634.4 ps,
and 113.0 ps hold at FF (399.3, 634.0, 114.0); clock controller gates at least 121.5 ps (123.1); the
register clock's high phase 2,495.1 ps at SS (unchanged). ``make paths``: read data into the
unpacker +220.8 ps at SS (211.0), hold into the register files +25.3 ps at FF, at line buffer
macro 7. Every figure stays within its target.

The measurement test's slow-leaf input loaded the first clock leaf of the SPEF's name map, which the
router's extraction listed from the frl_clk tree and the OpenROAD extractor lists from the APB
register tree, so the clock tree measurement passed that bad input. d7f4724 loads the first leaf of
the frl_clk tree, found from the clock controller's OR gate in the netlist; ``make test_measure``
then passed (17 passed, 0 failed) on the same views, and the slow leaf read 533.3 ps of frl_clk
insertion.

Open
----

* ``views_port_models``, as above.
* The router's timer and sign-off's differ in one model, joint switching of a gate's inputs that carry
  one signal; a top-level timer that models it reads 10.3 ps less on the read enable's path.
* The bench never wraps the packet buffer's pointer; tests/read_enable does. The AO22's four tie cells
  drive nothing. Three mutants survive in pkt_ingress (tb/README.md).
