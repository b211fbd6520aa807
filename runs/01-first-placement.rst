First placement
===============

The first synthesis of the full RTL, with ``ACC_WIDTH`` at its planned 512, was placed in the outline of
the first estimate, 179 x 112 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesised cells
     - 16,892, of them 3,764 registers
   * - synthesised area
     - 4,884 um2, of it 2,715 um2 of macros
   * - placed components, taps included
     - 23,689
   * - utilisation at placement
     - 27.3% (cells 2,747 um2, macros 2,715 um2)
   * - worst setup slack, frl / pix / apb
     - +87.9 ps (to ``u_rs.state[1][8]``) / +205.8 ps / +1,362 ps
   * - tree trial, frl_clk
     - 191 to 200 ps, skew 8.5 ps
   * - tree trial, pix_clk
     - 197 to 216 ps, skew 18.4 ps
   * - after the tree trial
     - setup -20.6 ps, hold -234 ps, neither repaired

Timing was met by a wide margin, but the design came to about a third of the estimate of 7,700 um2 of
cells and 47,000 placed instances. The synthesis report read::

    Note: [FLOW-040] 16719 cells, 3764 of them registers, area 4862.9

Two decisions followed. ``ACC_WIDTH`` went to 768, the top of its range, which adds about 1,300 cells
and comes nearest the estimate without padding the design. The outline is now computed from the measured
netlist, which is the second run.
