First full pass
===============

The first layout through the tree, repair, routing, fill and GDS, from commit 74cac26, and the first whole
sign-off run on it (``signoff run signoff/frltx.toml``, 16 minutes on 8 cores).

The verdict was SIGNOFF FAIL, with 23 checks passed and 6 failed::

    FAIL  lvs          6 of 7 items passed, 220 s
            fail shorts: 2 shorts: net2042 to net2043, net3533 to net3537
    FAIL  electrical   18 of 19 items passed, 399 s
            fail port_buffers: 155 ports meet logic with no buffer or pad between: apb_paddr[10], ...
    FAIL  slack        60 of 66 items passed, 401 s
            fail removal/shift/SS: -0.01254 ns (at least 0), frl_rst_n to u_rst_frl.stage_q[1]$_DFF_PN0_/RESETN
            fail hold/shift/FF: -0.008918 ns (at least 0), scan_in[7] to u_formatter.wr_data[239]$_DFF_P_/SI; 203 of 12422 endpoints miss
    FAIL  routing      4 of 15 items passed, 552 s
            fail rules/Metal_Spacing/M4: 262 ...: VDD and _04023_ at 96.559 2.548 um ...
            fail rules/Lef58SpacingEndOfLine/M4: 210 ...
    FAIL  drc          3 of 5 items passed, 882 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (82.24, 19.54) in frltx
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for frltx

Everything else passed: lock, placement, grid, size, design, structure, equivalence, crossings in all three
modes, parasitics, corners, macros, power, bench on RTL, the RTL check, IR drop, gate-level simulation,
coverage, constrained, clocks, exceptions, sdc, mutants and goals.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func and capture, SS / TT / FF
     - +166 / +375 / +398 ps
   * - hold slack, func and capture, SS / TT / FF
     - +24.9 / +15.1 / +7.2 ps
   * - hold or removal slack, shift, SS / TT / FF
     - -12.5 / -12.6 / -11.2 ps
   * - router violations
     - 698
   * - utilisation
     - 50.7%, core 134.4 x 84.0 um
   * - placed cells, without fill and taps
     - 21,563
   * - mean clock arrival at the port registers, SS, func
     - frl_clk 155 ps, pix_clk 177 ps
   * - power in the workload run
     - 82.2 mW, of it 74.2 mW in the macros
   * - static IR drop
     - 1.08% (7.6 mV)
   * - lines and branches covered, mutants caught
     - 99.8%, 99.4%, 29 of 30 and 18 of 20

Diagnosis and fixes, for the next pass:

- All router violations but a few sit on M4 at x = 96.56 um, the east edge of the easternmost macro
  column, between signal wires and the macros' supply pin shapes. That column's pins face the frl logic
  instead of a channel. The two shorts that LVS finds and the M5 DRC markers are at the same places.
- The ports had no buffers: the flow now buffers every port before global placement, and the scan
  stitcher drives each chain from a buffer beside its scan_in pin.
- In shift mode the reset pins are data of scan_clk with no input delay, and the release reached the
  synchronisers' clear pins 12 ps inside their removal window. The repair stage now puts one delay cell
  ahead of each synchroniser's clear pins.
- Shift hold at the fast corner missed by up to 9 ps after a hold margin of 8 ps in repair, from the
  difference between the repair stage's estimate and sign-off's extraction. The margin is now 20 ps.
- The record check needs a run with ``--record``, which is left for the pass that is meant to close.

Not run on this pass: the hand-off views and the project's measurement scripts for insertion delay, skew,
SLVT share and the clock controllers' gate timing.
