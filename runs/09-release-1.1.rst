Release 1.1
===========

Release 1.1 is commit 9af3af8, release 1.0's layout with ECO 1. A fresh clone of it, with an empty build
folder, was rebuilt by ``make signoff`` on eight threads pinned to eight cores (48 minutes). It
synthesised release 1.0's RTL and ran its flow to GDS, ran the ECO on that database, signed off both
layouts, and ran the own scripts on the ECO layout. Both layouts came out with the DEFs of runs 7 and 8::

    signoff: layout digest cc66a48298e8d981917c1fb83ca752b68569eb0aa64bc094fbbe2730baca080c  build/flow/11_final.def
    signoff: layout digest ad481ad8749a9eb87d5b19bdaea4302d951e544bf88d82c532a05c4ce5339b2f  build/eco/11_final.def
    SIGNOFF PASS frltx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frltx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first digest is release 1.0's, so its RTL and flow scripts still rebuild it unchanged. The ECO
layout was then signed off with the release bars (``signoff run signoff/frltx_eco.toml --release``,
20 minutes)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 212 s
    PASS  bench        18 of 18 items passed, 733 s
    PASS  mutants      2 of 2 items passed, 1089 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen layout
-------------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - outline, pins, pin order
     - 0 changes against release 1.0's routed DEF
   * - placement
     - 0 changes beyond the two cells that ``except`` names (``_19506_``, ``clkbuf_leaf_1_apb_clk``)
   * - cells added / removed / resized / moved
     - 2 / 2 / 0 / 0, against goals of exactly 2, exactly 2, at most 0 and at most 0
   * - nets rerouted
     - 7, against a goal of at most 7

Before and after
----------------

Release 1.0's column comes from ``make measure LAYOUT=build/flow`` on release 1.0's layout in the same
clone, with views of its own, and release 1.1's from ``make signoff``. Times in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, SS
     - 1.1, SS
     - 1.0, FF
     - 1.1, FF
   * - apb_clk high phase at the APB registers (half period 2,500)
     - 2,460.7
     - 2,494.7
     - 2,472.5
     - 2,494.9
   * - common path credit in that check
     - 0.0
     - 11.8
     - 0.0
     - 7.4
   * - scan_clk high phase in shift (half period 5,000)
     - 4,948.0
     - 4,990.7
     - 4,968.5
     - 4,995.5
   * - APB inputs, worst setup / hold
     - 1,141.7 / 89.1
     - 1,151.8 / 99.1
     - 1,643.0 / 32.5
     - 1,650.0 / 39.5
   * - APB outputs, worst setup / hold
     - 1,701.9 / 257.2
     - 1,702.0 / 257.2
     - 1,903.0 / 117.2
     - 1,903.1 / 117.2
   * - apb_clk insertion at the 143 registers, min / mean / max
     - 138.7 / 139.5 / 140.0
     - 132.6 / 133.5 / 134.0
     - 87.6 / 88.7 / 89.6
     - 81.9 / 83.0 / 83.9
   * - apb_clk skew
     - 1.3
     - 1.3
     - 2.0
     - 2.0
   * - multiplexer inputs that apb_clk / scan_clk reach
     - 2 / 2
     - 1 / 1
     - 2 / 2
     - 1 / 1
   * - worst hold of all modes (sign-off)
     -
     -
     - +9.9 (shift)
     - +10.3 (shift)

Every other sign-off figure is unchanged within 0.01 ps or 0.01%: setup +99.1 ps (func and capture, SS),
power 82.3 mW, IR drop 1.08%, die 12,170.8 um2, utilisation 52.4%.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - make measure and its bad-input test
     - pass: insertion delay 205.9 / 230.0 ps at SS and 126.5 / 138.5 ps at FF (frl_clk / pix_clk,
       func and capture), skew 52.4 / 38.2 ps at SS and 31.1 / 24.3 ps at FF, SLVT 1.9%,
       utilisation 52.4% in 134.35 x 83.97 um, OCC gate slack at least 124 ps, register clock as
       above; 10 of 10 bad-input cases, the new one a SPEF without the register tree root's net
   * - tests_eco
     - pass: the ECO stage stops on its own result; the four-state check of the patched RTL, with the
       register clock known and following the selected clock in both ``test_mode`` values and two
       planted select faults caught; scan shift and capture through all 16 chains of the ECO netlist
       with three planted faults caught (a fourth, on the multiplexer's B2 pin, was added after this
       run and caught on run 8's netlist)
   * - clock controller pulses with extracted delays
     - pass on the ECO netlist
   * - floorplan check, latency, four-state reset, occ, whole frame
     - pass
   * - make paths
     - reported: frl_clk +89.2 ps, pix_clk +124.8 ps, register-file read path +186.8 ps at SS,
       apb_clk +1,650.0 ps at FF
   * - hand-off views (tests/views)
     - 21 of 23 checks pass, every spoiled view fails; the port models miss at 10 APB output sides

Hand-off views
--------------

The views are written from the ECO layout. The abstract, netlist, GDS and each mode's constraints pass
as in release 1.0. The constraints' worst slacks in a session of views alone, against sign-off's (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views / sign-off
     - hold, views / sign-off
   * - func and capture, SS
     - +89.2 / +99.1
     - +72.2 / +71.1
   * - func, FF
     - +396.4 / +400.4
     - +25.1 / +23.1
   * - shift, SS
     - +445.7 / +455.2
     - +39.9 / +26.0
   * - shift, FF
     - +709.5 / +714.4
     - +14.1 / +10.3

The port models agree with flat timing at the typical corner on all 680 sides, and at SS and FF on all
but ten APB output sides::

    view_check_ports_model: FAIL  slacks slow: 680 sides compared, outside their tolerance: 6 apb_prdata[4] hold -0.436 ps,
        apb_prdata[9] hold -0.313 ps, apb_prdata[10] hold -0.396 ps, apb_prdata[20] hold -0.419 ps,
        apb_prdata[23] hold -0.379 ps, apb_pready hold -0.292 ps
    view_check_ports_model: FAIL  slacks fast: 680 sides compared, outside their tolerance: 4 apb_prdata[0] setup -0.217 ps,
        apb_prdata[9] setup -0.199 ps, apb_prdata[23] setup -0.202 ps, apb_pready setup -0.208 ps

The two APB input holds of release 1.0 now agree (apb_pwdata worst -0.005 ps against 0.006 ps). The
output sides are the writer's own table deviation (runs/08-eco-1.rst), and stay open as
``views_port_models``. ``make signoff`` therefore ends with an error from ``make test_views`` after every
other step has passed.

Not checked
-----------

layout.png is drawn from this run's ECO DEF. The ECO GDS differs from run 8's in its bytes, and
KLayout's layout comparison finds the two layouts identical, so the difference is in the time stamps.
The port-model residual is the only step of ``make signoff`` that failed.
