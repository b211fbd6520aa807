Outline from the netlist
========================

The floorplan stage now sizes the core from the scan-swapped netlist: (2,619 um2 x 1.15 + 117 um2 of
taps + 2,715 um2 of macros) / 0.52 = 11,239 um2, 133.9 x 83.7 um at 1.600 to 1. ``ACC_WIDTH`` is 768.
The figures are from commit 55c0eac, from ``make place_detail cts_trial equivalence``.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - core
     - 179.0 x 111.8 um
     - 133.9 x 83.7 um
   * - synthesised cells
     - 16,892
     - 17,952, of them 3,892 registers
   * - placed instances
     - 23,689
     - 23,251 (19,729 cells, 3,512 taps and endcaps, 10 macros)
   * - utilisation at placement
     - 27.3%
     - 49.5%
   * - worst setup slack, frl_clk
     - +87.9 ps
     - +90.4 ps, to ``u_mapper.credit[15]``
   * - worst setup slack, pix_clk
     - +205.8 ps
     - +135.3 ps, to ``u_formatter.ready_q``
   * - tree trial, frl_clk
     - 191 to 200 ps, skew 8.5 ps
     - 179.6 to 187.6 ps, skew 8.0 ps
   * - tree trial, pix_clk
     - 197 to 216 ps, skew 18.4 ps
     - 211.8 to 224.1 ps, skew 12.3 ps

The frl path to the pacing credit is the mapper's decision path, about 830 ps of the 922 ps required. Both
fast clocks are within the 5% bar, and the tree trial's insertion delay leaves 126 ps at pix_clk and 162 ps
at frl_clk under 350 ps. The measured allowances were: repair at placement 4.8% of cell area, the tree
1.4%, and hold repair at both corners 4.4% (1,338 buffers, from a script that is not yet a stage of the
flow). The placed netlist proves equal to the RTL in about 10 s.

The floorplan check holds utilisation at placement to 49.0 to 50.6%, so that the tree, hold and routing
repair take the routed block to 52%.

Not done in this run: hold repair as a stage, routing, and any check at the fast corner beyond the hold
estimate.
