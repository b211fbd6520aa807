Release 2.1
===========

Release 2.1 is commit f045048: release 2.0's routed layout with ECO 2, which reads the packet buffer
only when its rows or their contents may have changed. A fresh clone of it, with an empty build
folder, was rebuilt by ``make signoff`` on eight threads pinned to eight cores (41 minutes). It unpacked release
2.0's commit and built that layout to its digest, applied the ECO, synthesised the changed RTL for
the equivalence checks, signed the ECO layout off and ran the own scripts on it::

    release 2.0: layout rebuilt to its digest
    eco: ECO stage done in 58 s
    signoff: layout digest 54874c7a1dbd0d11822536d5a78c46be89b77c46e313548c05237d9a5f76ae10  build/release20/11_final.def
    signoff: layout digest 7a302ca454c90f1a91073ab4e83ea413d6816b42924e661c4b019639ba3d3b7b  build/eco/11_final.def
    PASS  frozen       4 of 4 items passed, 265 s
    PASS  power        5 of 5 items passed, 552 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_21: 30 passed; not applicable: antenna, rebuilt, levels, faults
    power_split: total                    46.108 mW
    views test: 4 checks FAILED
    measure: PASS
    read_enable: PASS
    scan: PASS in 136 s
    macro_clocks: PASS in 97 s
    xcheck: PASS in 3 s
    occ_sdf: PASS in 53 s
    frame: PASS

Release 2.0's layout came out with its published digest, and the ECO layout with the digest of the
layout whose sign-off with ``--record`` wrote runs/signoff.csv (commit f045048). The views' checks
failed on the six port-model sides of release 2.0 and on the slack gap below, so ``make signoff``
ended with an error after every other step had passed. The layout was then signed off with the
release bars (``signoff run signoff/frltx_21.toml --release``, 14 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 165 s
    PASS  slack        66 of 66 items passed, 176 s
    PASS  frozen       4 of 4 items passed, 200 s
    PASS  clocks       27 of 27 items passed, 541 s
    PASS  power        5 of 5 items passed, 554 s
    PASS  equiv        6 of 6 items passed, 571 s
    PASS  mutants      2 of 2 items passed, 610 s
    PASS  rtl          7 of 7 items passed, 836 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=46.108 period_ns=1 setup_slack_ns=0.10723 hold_slack_ns=0.015874 ...
    SIGNOFF PASS frltx_21: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO
-------

Release 2.0's workload run read each packet buffer macro on 17,669 of 18,735 frl_clk cycles, 5.0 mW
of the 11.8 mW left on the macro pins. ``read_enable`` now also needs ``rd_valid`` or a low
``pkt_ready`` (doc/plan.rst, Packet buffer read enable), which the ECO stage builds from two spare
cells of the group nearest the enable flop. It found them by query and reported::

    eco: uses spare_pix_clk_1_ao_0 (AO22x1_ASAP7_75t_R, group spare_pix_clk_1) at (29.727, 46.305)
    eco: uses spare_pix_clk_1_inv_1 (INVx2_ASAP7_75t_R, group spare_pix_clk_1) at (30.078, 46.845)
    eco: unrouted 10 nets: _18588_, _03829_, _03795_, spare_pix_clk_1_low, net2531, net2532, net2533, net2534, u_packet_buffer.read_enable_next, u_packet_buffer.rd_valid_eco
    eco: held 25593 routed nets for the routing
    eco: 0 violations left by the router, besides 229961 cut overlaps of held nets with their copies
    eco: released 25593 held nets, each with its wire unchanged
    eco: spare spare_pix_clk_1_ao_0 of spare_pix_clk_1 adds 115.28 um of wire
    eco: spare spare_pix_clk_1_inv_1 of spare_pix_clk_1 adds 17.57 um of wire

The first ECO layout let the detailed router mend around the new wires, and sign-off counted 17
rerouted nets: the ten of the plan and seven neighbours. The stage now makes every other routed net
special while it routes, with its shapes copied as special wires, so that both routers take it as
fixed, and makes it regular again afterwards. The router's last check then lists each held net's cuts
as shorts with their own copies, which the stage leaves out of its count. The second layout changed
exactly the ten nets, and the stage takes 47 s. After the release commit, 7d5d334 makes the stage
compare every rect and via of each held wire after the routing, where it compared the wire's length,
and gives the same DEF.

.. list-table::
   :header-rows: 1

   * - spare
     - group
     - joins
     - wire it adds
   * - ``spare_pix_clk_1_ao_0`` (AO22x1)
     - ``spare_pix_clk_1``, 12 um from the enable flop
     - the AOI21's output (0.2 to 12.6 um), ``pkt_ready``'s QN (3.0 to 93.1 um), its output into the
       flop's D (12.8 um)
     - 115.3 um
   * - ``spare_pix_clk_1_inv_1`` (INVx2)
     - ``spare_pix_clk_1``
     - ``pkt_req_valid``'s QN (74.9 to 91.7 um), its output into the AO22 (0.8 um)
     - 17.6 um

``make measure`` counts 88 free spares and 2 in use: 8 free in ``spare_pix_clk_1`` and 10 in each of
the other eight groups. That group's only AO22 is gone, so a later change that needs an AO22 near the
packet buffer's read side takes one from ``spare_pix_clk_0`` or ``spare_pix_clk_3``, 20 to 30 um away.

Before and after
----------------

Release 2.0's column comes from its release run (run 11), release 2.1's from this run: sign-off,
``make power_split``, ``make measure``, ``make paths`` and ``make test_macro_clocks``. Times in ps,
power in mW at the typical corner in the workload test.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power
     - 51.1
     - 46.1 (goal at most 47)
   * - the specification's 3 mW a macro
     - 30.0
     - 30.0
   * - macro pins
     - 11.8
     - 6.8
   * - macro leakage, registers, clock tree and gates, logic
     - 1.3, 4.2, 1.6, 2.2
     - 1.3, 4.2, 1.6, 2.2
   * - each packet buffer macro, pins / total
     - 2.52 / 2.65
     - 0.019 / 0.148
   * - read clock edges of each packet buffer macro in 18,735 cycles
     - 17,669
     - 105
   * - spares used / left
     - 0 / 90
     - 2 / 88
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 10
   * - worst setup func and capture / shift, SS
     - +116.0 / +433.4
     - +107.2 / +433.4
   * - worst hold func and capture / shift, FF
     - +21.9 / +16.3
     - +21.9 / +15.9
   * - read_enable's D pin by the router's timer, setup SS / hold FF
     - +235.7 / +45.7
     - +82.2 / +75.1 (sign-off: +107.2 setup, its worst path)
   * - packet buffer read gates' enables, setup SS / hold FF
     - +636.3 / +114.0
     - +634.0 / +114.0
   * - all macro gate enables, worst setup SS / hold FF
     - +399.3 / +114.0
     - +399.3 / +114.0
   * - insertion frl_clk / pix_clk, SS
     - 191.0 / 217.9
     - 191.0 / 217.9
   * - skew frl_clk / pix_clk, SS
     - 23.6 / 40.1
     - 23.6 / 40.1
   * - latest macro pin after the flops' mean, frl_clk / pix_clk, SS
     - 2.8 / -6.4
     - 2.8 / -6.4
   * - SLVT share, utilisation, die
     - 2.8%, 52.5%, 12,170.8 um2
     - 2.8%, 52.5%, 12,170.8 um2
   * - IR drop
     - 0.79%
     - 0.58%

The worst setup path at SS is now the enable's: from ``pkt_req_valid`` through the pointer's adder and
comparator, the AOI21 and the spare AO22 into ``read_enable``. In release 2.0 it ended at the AOI21.
Sign-off puts 75.5 ps on the AO22, and the router's timer 88.5 ps; the AOI21 now drives 12.6 um and
two pins, and ``pkt_req_valid``'s QN net 17 um more. Release 2.0's D pin figures come from a session of
the router's timer run for this record on release 2.0's rebuilt layout (flow/open_scenes.tcl, then an
extraction and report_checks to the pin), as the ECO stage times release 2.1's. The clock trees, gates and cells are release 2.0's, so their figures are unchanged.

Macro clock toggles
-------------------

``make test_macro_clocks`` ran the bench's workload test on the ECO netlist. Every macro clock pin's
toggles equal its port's accesses, and the bench passed (2,666 characters a thousand cycles):

.. list-table::
   :header-rows: 1

   * - pins
     - port clock edges
     - accesses and toggles
     - share
   * - line buffer write, each macro
     - 11,129
     - 1,440
     - 12.9%
   * - line buffer read, each macro
     - 18,735
     - 4,394 to 4,444
     - 23.5 to 23.7%
   * - packet buffer write, each macro
     - 11,129
     - 28
     - 0.3%
   * - packet buffer read, each macro
     - 18,735
     - 105
     - 0.6%
   * - all 20 pins
     - 298,640
     - 47,052
     - 15.8%

A copy of the netlist with one packet buffer write gate held open failed on exactly that pin.

Own tests
---------

On the ECO layout and its netlist:

- tests/scan: every chain flushes on the ECO netlist. No spare flip-flop was used, so scan loses
  nothing; the AO22 and the inverter are tested through the enable flop's capture.
- tests/xcheck: the read enable is known from the first frl_clk edge of the reset on the ECO netlist,
  and a copy with the AO22's reset-gated inputs tied high fails.
- tests/macro_clocks (above), tests/occ_sdf with extracted delays at SS and FF, ``make measure``,
  ``make paths`` and tests/measure passed; tests/views failed as listed below.

On the RTL, which sign-off's equivalence checks prove equal to the ECO netlist:

- tests/read_enable: the packet buffer with the block's own ingress and flush handshake against every
  character used, 13,179 requests in both request styles and 17 directed and random cases. It fails on
  four bad enables, and the enable that reads only when the pointer moves fails with the block's own
  request style too.
- tests/xcheck on the RTL, tests/latency (11 cycles, limit 14), tests/occ and tests/frame (4,320 lines
  and 412 packets) passed.

Open and unchecked
------------------

- ``make test_views`` fails on release 2.0's six port-model sides (``views_port_models``) and on the
  views' setup slack at SS in func and capture, 82.2 ps against sign-off's 107.2 ps, 5 ps beyond the
  check's tolerance of 20 ps (``views_signoff_slacks``). With sign-off's own parasitics the router's
  timer still puts 85.8 ps on the spare AO22 where sign-off puts 75.5 ps. The views are pessimistic on
  that path.
- The block bench never takes the packet buffer's pointer past 672 characters, so the wraps are tested
  only by tests/read_enable.
- The AO22's four tie cells are left driving nothing; they stay as placed, since no cell is removed.
