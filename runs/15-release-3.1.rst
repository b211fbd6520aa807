Release 3.1
===========

Release 3.1 mends the error counts' crossing into apb_clk and takes the locked bench top that
instantiates the design with no parameter. The mend changes logic in the register file and adds a reset
synchroniser, so release 3.1 is a new run of the flow from synthesis in release 1.1's outline, pins and
pin order (frozen, as in releases 2.0 and 3.0), not an ECO.

The fault and its mend
----------------------

With one packet dropped every pix_clk cycle (1,500 one-beat packets back to back, each with
``pkt_tlast``), every read of ``ERRORS`` during the stream returned 0 in bits 7:0, and a few cycles
after it 0x0000dc. Release 3.0 took each 8-bit Gray count on the apb side only when two successive
synchronised samples agreed, to drop the one sample that can mix old and cleared bits when a pix reset
clears the counts. A count that changes between every two apb_clk samples never agrees.

The agreement check is gone. ``pix_rst_n`` has a second reset synchroniser on apb_clk
(``u_rst_pix_apb``), which falls with the pin and rises on the second apb_clk edge after the pin rises.
Its output passes a two-stage synchroniser and is judged one capture later than each count sample, so
the sample taken across the clear (on the first pix_clk edge of the reset, while the pin is still low)
always meets a low flag and is replaced by zero. Every other sample is a count that the one-step
crossing registers held.

tests/error_counts now holds every read to a count that the block's counter held 20 to 24.37 ns before
the response edge, with the stream above, streams with pix resets, and resets aimed into the capture
window of the edge that a read shows. On release 3.0's RTL (5175007) all five of its runs fail::

    ERROR 405.000 ns: read 2: packets dropped read as 0, not held from 378.133 to 382.500 ns (held 5 6 7)
    error_counts: model stream failed reads: outside the window 61/0/0, far from a pix reset 61, of a split capture 0
    error_counts: FAIL on .../rel30/rtl in 5 runs: model stream, model stream_resets, model bursts, plain stream, plain stream_resets

On the mended RTL they pass, and two bad copies fail as they must: the held register taking every
sample (15 mixed reads at resets) and the flag judged at the same capture as the counts (13).

The bench top and the stand-in run
----------------------------------

tb/frltx_tb.sv is the locked version without the ``ACC_WIDTH`` override, so sign-off's design, mutant,
gate-level, power and IR checks and the power goal run on the bench themselves. The six pending rows
that the override caused, and the stand-in targets that ran those checks on a bench copy, are removed.
tests/widths runs the twelve bench runs at ``ACC_WIDTH`` 384 and 512 on a copy of the RTL whose
parameter default differs in that one line.

Slew behind test_mode
---------------------

The first layout of the new RTL failed sign-off's electrical check at SS in all three modes::

    FAIL  electrical   16 of 19 items passed, 150 s
            fail slew/func/SS: 4 pins over; worst _18698_/A2 0.347 ns (at most 0.32), _19307_/B 0.3468 ns (at most 0.32)

An INVxp33 that synthesis put behind the held ``test_mode`` net drove three loads over 38 um. Every
mode holds ``test_mode`` constant, so no scene of the flow gave the net a slew and its repairs never
saw it. The flow's two design repairs now free ``test_mode`` in the shift mode for the repair and hold
it again (flow/open_scenes.tcl). The next layout passed electrical, 19 of 19.

Run 15
------

A fresh clone of 2f8cc24, with an empty build folder, was rebuilt by ``make signoff`` on eight threads
pinned to eight cores. Release 1.1's layout came out to its digest, and release 3.1's DEF is the same as
the working checkout's::

    release 1.1: layout rebuilt to its digest
    flow: route done in 46 s
    signoff: layout digest 53957c6a1ea5c8c280faee36a09b958c80e955c9d2d88323a8a637a694ad05ba  build/flow/11_final.def
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  frozen       3 of 3 items passed, 82 s
    PASS  slack        66 of 66 items passed, 84 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  crossings    14 of 14 items passed, 102 s
    PASS  power        5 of 5 items passed, 276 s
    PASS  gatesim      24 of 24 items passed, 304 s
    PASS  ir           2 of 2 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=17853 ... power_mw=46.212 period_ns=1 setup_slack_ns=0.12853 hold_slack_ns=0.015794 ...
    SIGNOFF PASS frltx: 30 passed; not applicable: antenna, rebuilt, levels, faults
    power_split: total                    46.212 mW

The own scripts that followed gave::

    views test: 7 checks FAILED
    27 passed, 7 failed
    measure: PASS
    occ: PASS
    latency: PASS
    xcheck: PASS in 1 s
    read_enable: PASS
    error_counts: PASS
    formatter: PASS
    widths: PASS
    scan: PASS in 86 s
    macro_clocks: PASS in 43 s
    xcheck: PASS in 1 s
    occ_sdf: PASS in 29 s
    frame: PASS

The measurement test and the floorplan check on bad layouts passed (17 and 3 of their own cases), so
``make signoff`` ended with an error only from the views' test (1,453 s in all), whose seven failing
runs are the fourteen port-model sides of ``views_port_models``. Every other view check passed, among
them the sign-off slacks of all three modes at SS and FF and the spoiled models. In the same clone,
``signoff run --release`` (its own output folder) gave SIGNOFF PASS with 30 checks.

The worst setup paths by clock at SS, from ``make paths`` with the views' SPEF, are +181.1 ps (frl_clk),
+131.2 ps (pix_clk) and +1,335.1 ps (apb_clk); sign-off's own extraction puts the pix_clk path
(``pkt_tlast`` into the drop counter) at +128.5 ps. The worst hold, +15.8 ps at FF in every mode, is the
line buffer's write data into macro 7.

After run 15, a4368d0 made the error counts test's lag check and its rule for reads after a clear fail
on bad inputs in its own script (a drop-count register that steps every other cycle, and the model's
capture window widened to 2 ns); no design, flow or constraint file changed. CI (``.ci/run`` on a
clean clone of 33d1303 with an empty HOME) passed its six steps in 543 s; on d0daa24 it had passed them
in 614 s.

Release 3.0 against release 3.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 14)
     - release 3.1 (run 15)
   * - worst setup, func and capture / shift, SS
     - +105.9 / +483.9 ps
     - +128.5 / +383.3 ps
   * - worst hold, FF
     - +20.5 ps, every mode
     - +15.8 ps, every mode
   * - power in the workload / IR drop
     - 46.2 mW / 0.58% (stand-in run)
     - 46.2 mW / 0.63% (sign-off)
   * - mutants, all / control
     - 29 of 30 / 17 of 20 (stand-in run)
     - 29 of 30 / 19 of 20 (sign-off)
   * - insertion delay frl_clk / pix_clk, SS
     - 191.1 / 214.3 ps
     - 188.5 / 231.3 ps
   * - skew frl_clk / pix_clk, SS
     - 25.2 / 49.6 ps
     - 24.0 / 64.7 ps
   * - synthesised cells / placed standard cells
     - 18,014 / 24,631
     - 17,853 / 24,786
   * - utilisation / SLVT share
     - 53.0% / 1.0%
     - 52.9% / 3.0%
   * - model sides outside tolerance
     - 9, up to 1.05 ps
     - 14, up to 0.33 ps

Left open
---------

The fourteen model sides stand in tb/pending as ``views_port_models``, with the cause not found. The
error counts test's weaknesses are listed in the README. Nothing else failed.
