Integration
===========

``frltx`` is delivered as a hard block for the SoC top level. This note tells you what the top must
provide and what it can take from the block's views. The ports, registers and their behaviour are in the
interface description (doc/interface.rst).

Views
-----

``make views`` builds every view from the committed files into build/views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``frltx.gds``
     - the merged GDS, with the SRAM macros as empty cells that the top's GDS merge fills
   * - abstract
     - ``frltx.lef``
     - size, pins and obstructions for the top's floorplan and router
   * - timing models
     - ``frltx_slow.lib``, ``frltx_typical.lib``, ``frltx_fast.lib``
     - port timing for each corner, each written in a session of its own from constraints without a
       driving cell
   * - netlist
     - ``frltx.v``
     - the routed netlist, for the top's netlist and gate-level simulation
   * - parasitics
     - ``frltx_slow.spef``, ``frltx_typical.spef``, ``frltx_fast.spef``
     - for flat timing of the top
   * - constraints
     - ``frltx_func.sdc``, ``frltx_shift.sdc``, ``frltx_capture.sdc``
     - each mode's constraints as the block was signed off
   * - pin order
     - ``frltx_pins.txt``
     - each pin's edge, position, layer and name, in order along its edge

Placement and pins
------------------

The block is 138.35 x 87.97 um, with its core of 134.35 x 83.97 um 2 um inside the die edge. Place it with
its east edge against the PHY, in orientation R0, so that the PHY bus lines up: lane 0 in the south, each
lane as ``phy_data[12n]`` to ``phy_data[12n+11]`` and then ``phy_lane_en[n]``, with ``frl_clk`` and
``frl_rst_n`` between lanes 1 and 2. The display pipe and DSC encoder connect on the west edge, and the APB,
scan and test control on the north edge.

Signals use M1 to M7 inside the block, so the top can route over it on M8 and M9 only for power. The
block's supply pins, VDD and VSS, are on M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay, pin to flops and macros, SS / FF
   * - frl_clk
     - 1.000 ns
     - 153 to 206 ps / 95 to 127 ps
   * - pix_clk
     - 1.6835 ns
     - 192 to 230 ps / 114 to 139 ps
   * - apb_clk
     - 5.000 ns
     - about 120 ps at SS
   * - scan_clk
     - 10.000 ns
     - test only

The insertion delay includes the on-chip clock controller at each fast clock pin. Balance the PHY's and the
display pipe's trees to these figures, which come from the signed-off layout (run 5 of the run records).
frl_clk, pix_clk and apb_clk are asynchronous to each other, and every crossing inside the block goes
through a synchroniser.

Port timing
-----------

The block was signed off with these budgets outside it, counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - modes
   * - ``phy_*``
     - 350 ps of frl_clk to the PHY
     - func, capture
   * - ``vid_*``, ``pkt_*``
     - 760 ps of pix_clk from and to the display pipe
     - func, capture
   * - ``apb_p*``
     - 2.75 ns of apb_clk
     - func

Every port has a buffer beside its pin, and every data port is registered inside the block. The reset pins
are asynchronous and may be asserted at any time. ``vid_ready``, ``pkt_tready``, ``apb_pready``,
``phy_lane_en`` and ``phy_data`` fall as soon as their domain's reset is asserted, with or without a clock.

Power
-----

In the workload run of the bench the block takes 82 mW at the typical corner, 74 mW of it in the ten
macros. The block's own static IR drop is 1.1% of the supply with the supply fed over its M9 pins. The
specification's limit of 2.5% a rail is the block's share. The top level's own drop adds to it, so the top's
grid must keep its drop at the block's pins within the rest of the SoC's budget.

Test
----

The block has 16 scan chains of 241 or 242 flops each, from ``scan_in[i]`` to ``scan_out[i]``. The chains
invert where the scan flops do, and two lockup latches join chain 8 across the clock trees. The order of
the flops follows the placement, and the routed netlist is the reference for pattern generation.

.. list-table::
   :header-rows: 1

   * - pattern step
     - ``test_mode``
     - ``scan_en``
     - ``test_capture_frl`` / ``test_capture_pix``
     - scan_clk
   * - shift
     - 1
     - 1
     - either
     - running
   * - at-speed capture of one fast domain
     - 1
     - falls, then rises after the pulses
     - 1 for the domain under test, 0 for the other
     - parked low from before ``scan_en`` falls until after it rises
   * - slow capture
     - 1
     - falls for one scan_clk pulse
     - 0 / 0
     - running

In an at-speed capture the block's clock controller passes exactly two pulses of that domain's PLL clock,
starting eight PLL cycles after it has seen ``scan_en`` fall. Wait at least sixteen cycles of that PLL
clock before raising ``scan_en`` again. The test inputs are static within a pattern, and the reset pins
reach the registers directly while ``test_mode`` is high.
