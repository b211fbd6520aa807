Release 2.0
===========

Release 2.0 is commit 1314946. A fresh clone of it, with an empty build folder, was rebuilt by ``make
signoff`` on eight threads pinned to eight cores (52 minutes). It unpacked release 1.1's commit
and built that layout for the frozen start, synthesised release 2.0's RTL and ran its flow to GDS, signed
it off, and ran the own scripts on it::

    release 1.1: layout rebuilt to its digest
    signoff: layout digest ad481ad8749a9eb87d5b19bdaea4302d951e544bf88d82c532a05c4ce5339b2f  build/release11/11_final.def
    signoff: layout digest 54874c7a1dbd0d11822536d5a78c46be89b77c46e313548c05237d9a5f76ae10  build/flow/11_final.def
    PASS  frozen       3 of 3 items passed, 298 s
    PASS  power        5 of 5 items passed, 697 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx: 30 passed; not applicable: antenna, rebuilt, levels, faults
    power_split: total                    51.138 mW
    views test: 3 checks FAILED
    measure: PASS
    scan: PASS in 181 s
    macro_clocks: PASS in 161 s
    occ_sdf: PASS in 84 s
    frame: PASS

Release 1.1's layout came out with its published digest, and release 2.0's with the digest of the
layout whose sign-off with ``--record`` wrote runs/signoff.csv (commit 1314946). The views' port-model
check failed on six sides (below), so ``make signoff`` ended with an error after every other step had
passed. The layout was then signed
off with the release bars (``signoff run signoff/frltx.toml --release``, 18 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        18 of 18 items passed, 197 s
    PASS  slack        66 of 66 items passed, 208 s
    PASS  frozen       3 of 3 items passed, 236 s
    PASS  power        5 of 5 items passed, 567 s
    PASS  clocks       27 of 27 items passed, 642 s
    PASS  mutants      2 of 2 items passed, 786 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=51.138 period_ns=1 setup_slack_ns=0.11596 hold_slack_ns=0.016258 ...
    SIGNOFF PASS frltx: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen slot
-----------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - start
     - release 1.1's routed DEF, rebuilt from 9af3af8 by ``make release11``
   * - outline, pins, pin order
     - 0 changes (sign-off's frozen check, 3 of 3 items)
   * - core
     - 311 rows of 2,488 sites, 134.35 x 83.97 um, as release 1.1's; this netlist alone would also give
       311 rows of 2,488 sites

Before and after
----------------

Release 1.1's column comes from its release run (run 9) and its sign-off's power/instances.tsv, and
release 2.0's from this run: sign-off, ``make power_split``, ``make measure`` and
``make test_macro_clocks``. Times in ps, power in mW at the typical corner in the workload test.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - power
     - 82.3
     - 51.1 (goal at most 55)
   * - the specification's 3 mW a macro
     - 30.0
     - 30.0
   * - macro pins, nearly all clock pins
     - 42.9
     - 11.8
   * - macro leakage
     - 1.3
     - 1.3
   * - registers
     - 4.2
     - 4.2
   * - clock tree and gates
     - 1.8
     - 1.6
   * - logic, and spare cells
     - 2.2
     - 2.2
   * - macro pins of each line buffer macro
     - 4.29
     - 0.84 to 0.85
   * - macro pins of each packet buffer macro
     - 4.29
     - 2.52
   * - insertion frl_clk / pix_clk, SS
     - 205.9 / 230.0
     - 191.0 / 217.9
   * - insertion frl_clk / pix_clk, FF
     - 126.5 / 138.5
     - 125.1 / 146.1
   * - skew frl_clk / pix_clk, SS
     - 52.4 / 38.2
     - 23.6 / 40.1
   * - skew frl_clk / pix_clk, FF
     - 31.1 / 24.3
     - 21.7 / 36.0
   * - latest macro pin after the flops' mean, frl_clk / pix_clk, SS
     - 39.7 / 26.0
     - 2.8 / -6.4
   * - macro gate enables, worst setup SS / hold FF
     - no gates
     - +399.3 / +114.0
   * - clock controller gate enables, worst setup / hold
     - at least +124
     - at least +123.1
   * - worst setup func and capture / shift, SS
     - +99.1 / +455.2
     - +116.0 / +433.4
   * - worst hold func and capture / shift, FF
     - +23.1 / +10.3
     - +21.9 / +16.3
   * - cells without fill, decap and taps
     - 24,804
     - 24,365
   * - of them flip-flops and latches, clock gates, clock tree buffers
     - 3,894, 7, 174
     - 3,894, 27, 119
   * - of them delay cells, buffers and inverters, tie cells, logic gates
     - 4,960, 3,267, 659, 11,843
     - 4,814, 3,135, 679, 11,697
   * - spare cells and their ties
     - none
     - 90 and 126, in 9 groups (frl_clk 4, pix_clk 4, apb_clk 1)
   * - SLVT share
     - 1.9%
     - 2.8%
   * - utilisation
     - 52.4%
     - 52.5%
   * - IR drop
     - 1.08%
     - 0.79%

Macro clock toggles
-------------------

``make test_macro_clocks`` ran the bench's workload test on the routed netlist and counted every macro
clock pin's rising edges against the cycles in which its port's enable was high. All 20 pins agree,
and the bench passed (2,666 characters a thousand cycles):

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
     - 17,669
     - 94.3%
   * - all 20 pins
     - 298,640
     - 82,180
     - 27.5%

A copy of the netlist with one packet buffer write gate held open failed on exactly that pin, with
11,101 edges too many. The packet buffer's read enable is high on every cycle while a committed packet
waits, so its gates save only 6% of their edges. That is 5.1 mW of the 11.8 mW left on the macro pins,
and a tighter read enable is left for a later release.

Open and unchecked
------------------

- ``make test_views`` fails on six port-model sides, all pessimistic, which ``views_port_models`` in
  signoff/pending lists, so ``make signoff`` ends with an error after every other step has passed.
- The gates' enables are not tested at speed by scan, glitch freedom rests on the enables' timing, and
  the toggle check is a zero-delay simulation in functional mode only.
- The structure check takes no allow entry for the spare cells' open outputs, so they are listed in a
  comment of the configuration.
