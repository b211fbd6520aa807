Sign-off
========

The layout of commit 25c4387, rebuilt by make from global placement through every later stage to GDS,
passed the whole sign-off run in all three modes at the slow, typical and fast corners
(``signoff run signoff/frltx.toml --record``, 15 minutes on 8 cores)::

    PASS  lvs          7 of 7 items passed, 171 s
    PASS  crossings    14 of 14 items passed, 283 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  electrical   19 of 19 items passed, 406 s
    PASS  slack        66 of 66 items passed, 410 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  drc          3 of 3 items passed, 795 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  clocks       27 of 27 items passed, 887 s
    SIGNOFF PASS frltx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The changes from the run before were the buffers that the repairs had taken off the capture selects, now
kept, and a hold margin of 30 ps in place of 20 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func and capture, SS / TT / FF
     - +99.1 / +371 / +400 ps
   * - setup slack, shift, SS
     - +452 ps
   * - hold slack, func and capture, SS / FF
     - +71.1 / +23.1 ps
   * - hold slack, shift, SS / TT / FF
     - +25.3 / +16.8 / +9.9 ps
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - utilisation
     - 52.4%, core 134.35 x 83.97 um, 1.600 to 1
   * - placed cells without fill and taps
     - 24,804 (18,002 logic cells synthesised)
   * - power in the workload run
     - 82.3 mW, of it 74.2 mW in the macros
   * - static IR drop
     - 1.08% (7.6 mV)
   * - lines and branches covered
     - 99.8%, 99.4%
   * - mutants caught
     - 29 of 30, 18 of 20 in control logic

The project's own measurements on the same layout (``make measure``, build/measure/summary.txt), with
extracted parasitics, all passed:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, func and capture
     - skew, flops and macros
     - macros against the flops' mean
   * - frl_clk
     - SS
     - 205.9 ps
     - 52.4 ps
     - 39.7 ps later
   * - frl_clk
     - FF
     - 126.5 ps
     - 31.1 ps
     -
   * - pix_clk
     - SS
     - 230.0 ps
     - 38.2 ps
     - 26.0 ps later
   * - pix_clk
     - FF
     - 138.5 ps
     - 24.3 ps
     -

SLVT cells are 1.9% of all cells. Each clock controller's PLL gate, timed with its enable free at full
rate, has setup and hold slack of +666 and +230 ps (frl, SS), +807 and +124 ps (frl, FF), +1,268 and
+284 ps (pix, SS) and +1,433 and +155 ps (pix, FF).

The macros' clock pins arrive 26 to 40 ps after the flops' mean at the slow corner, where the plan allowed
them up to 40 ps early. Skew and hold are met either way, so the tree was left as it is.

The picture of this run was replaced by layout.png, drawn from the layout of run 6.
