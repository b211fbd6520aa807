Integration
===========

``frltx`` is delivered as a hard block for the SoC top level. This note tells you what the top must
provide and what it can take from the block's views. The ports, registers and their behaviour are in the
interface description. The views and every figure below are those of release 3.1, run 15 of the run
records, unless a row names another source. Release 3.1 keeps release 1.1's outline, pins and pin order,
so it drops into release 1.1's place in the SoC unchanged. Inside, it gates each macro clock pin, reads
the packet buffer only when its data may have changed, and carries spare cells.

Views
-----

``make views`` builds every view from the committed files into build/views, and ``make test_views`` checks
each of them against the routed layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
     - checked against
   * - layout
     - ``frltx.gds``
     - the merged GDS, with the SRAM macros as empty cells that the top's GDS merge fills
     - the GDS that sign-off's DRC and LVS passed, by digest
   * - abstract
     - ``frltx.lef``
     - size, pins and obstructions for the top's floorplan and router
     - the routed DEF and the pin order: size, every pin's layer, edge and position, obstructions of
       M1 to M7 over the core
   * - timing models
     - ``frltx_<corner>.lib`` (func), ``frltx_shift_<corner>.lib``, ``frltx_capture_<corner>.lib``
     - port timing of each mode at each corner, each written in a session of its own from that mode's
       constraints without a driving cell
     - flat timing of the routed netlist with the same SPEF and budgets, port by port
   * - netlist
     - ``frltx.v``
     - the routed netlist without fill, tap and decap cells, for the top's netlist and gate-level
       simulation
     - the final netlist, by the equivalence checker
   * - parasitics
     - ``frltx_slow.spef``, ``frltx_typical.spef``, ``frltx_fast.spef``
     - for flat timing of the top; one extraction by the OpenROAD extractor with the kit's rules file,
       which holds one model, so the three files are the same
     - every loaded driver annotated, every routed net present
   * - constraints
     - ``frltx_func.sdc``, ``frltx_shift.sdc``, ``frltx_capture.sdc``
     - each mode's constraints as the block was signed off, written at the slow corner with extracted
       wires
     - sign-off's worst slacks at SS and FF, in a session that reads only the views
   * - pin order
     - ``frltx_pins.txt``
     - each pin's edge, position, layer and name, in order along its edge
     - the routed DEF

Parasitics
----------

The SPEF comes from the OpenROAD extractor with the kit's rules file and cut resistances, run on the
routed DEF (``make views``), and it equals the parasitics of sign-off's timing. The router's own
extraction gives the same layout 8.7% more wire capacitance in total (run 13). The router's timer,
which writes the timing models, times the inputs of a gate that carry one signal as switching together,
and the OpenROAD timer times them one by one, so a top timer that models joint switching can read a
path inside the block a few ps slower than sign-off did (10.3 ps on release 2.1's read enable path,
through a spare AO22 whose A1 and B1 shared a net).

Placement and pins
------------------

The block is 138.352 x 87.970 um, with its core of 134.352 x 83.970 um 2 um inside the die edge. The
abstract's origin is the die's lower-left corner. In the GDS that corner lies at (0.052, 0.160) um, which
the abstract gives as ``FOREIGN frltx -0.052 -0.160``, so a placement from the LEF puts the GDS in place.

Place the block with its east edge against the PHY, in orientation R0, so that the PHY bus lines up:
lane 0 in the south, each lane as ``phy_data[12n]`` to ``phy_data[12n+11]`` and then ``phy_lane_en[n]``,
with ``frl_clk`` and ``frl_rst_n`` between lanes 1 and 2. The display pipe and the DSC encoder connect on
the west edge, and the APB, scan and test control on the north edge. Signal pins are on M4 (west and
east) and M5 (north).

Signals use M1 to M7 inside the block, so the top can route over it on M8 and M9 only for power.

Supply and IR drop
------------------

The supply pins, VDD and VSS, are the block's M9 straps over the core. Connect the top's M9 grid to them
along their whole length. The specification's limit of 2.5% static IR drop a rail is shared between the
levels, since their drops add. The block's own drop, with the supply fed over its M9 pins, is 0.63%
(4.4 mV, VDD) in the workload run, so the top's grid must keep its drop at the block's pins within the
remaining 1.87%.

In the workload run the block takes 46.2 mW at the typical corner, 38.1 mW of it in the ten macros,
of which the specification's assumption is 3 mW a macro. Release 2.1 took 46.1 mW, release 2.0 51.1 mW
and release 1.1 82.3 mW. The power and the drop are sign-off's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay to flops and macros, SS
     - insertion delay to flops and macros, FF
     - mean arrival at the port registers, SS / FF
   * - frl_clk
     - 1.000 ns
     - 164.4 to 188.5 ps
     - 101.0 to 124.0 ps
     - 161.1 / 101.6 ps
   * - pix_clk
     - 1.6835 ns
     - 166.6 to 231.3 ps
     - 100.8 to 145.0 ps
     - 195.8 / 121.5 ps
   * - apb_clk
     - 5.000 ns
     - 100.0 to 101.9 ps
     - 62.5 to 64.8 ps
     - 93.2 / 59.3 ps
   * - scan_clk
     - 10.000 ns
     - test only
     - test only
     - 218.0 / 128.9 ps in shift

The insertion delays of frl_clk and pix_clk are the same in func and capture mode, because both reach the
registers through the clock controller's PLL gate. They are measured by ``make measure`` with each
corner's extracted wires, and include the clock controller at each fast clock pin. apb_clk reaches its
201 registers through the register clock multiplexer, whose AO22 is the root of their tree, with a high
phase of at least 2,494.5 ps at SS. Each macro clock pin is driven by its own clock gate, which passes
an edge only in a cycle that accesses the port. At SS the latest macro pin arrives 4.6 ps after the
flops' mean in frl_clk and 8.9 ps after it in pix_clk. Skew is 24.0 ps (frl_clk) and 64.7 ps (pix_clk) at SS,
and 23.0 and 44.2 ps at FF. The mean arrivals are sign-off's. Balance the PHY's tree to frl_clk's and
the display pipe's tree to pix_clk's mean arrival.

frl_clk, pix_clk and apb_clk are asynchronous to each other, and every crossing inside the block goes
through a synchroniser.

Port timing
-----------

The block was signed off with these budgets outside it. Each mode has timing models of its own at the
slow, typical and fast corners: ``frltx_<corner>.lib`` for functional operation (func),
``frltx_shift_<corner>.lib`` for scan shift and ``frltx_capture_<corner>.lib`` for at-speed capture.
Time the top with the models of the mode that its constraints describe.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
     - arcs in the model
   * - ``phy_*``
     - func
     - 350 ps of frl_clk to the PHY
     - clock-to-output from frl_clk
   * - ``vid_*``, ``pkt_*``
     - func
     - 760 ps of pix_clk from and to the display pipe
     - setup, hold and clock-to-output on pix_clk
   * - ``apb_p*``
     - func
     - 2.75 ns of apb_clk
     - setup, hold and clock-to-output on apb_clk
   * - ``frl_rst_n``, ``pix_rst_n``, ``apb_rst_n``
     - func
     - one period of the domain's clock from the pin, with clock latency ignored
     - none
   * - ``scan_out``
     - func
     - none (false path)
     - none
   * - ``scan_in``, ``scan_en``, ``scan_clk``, ``test_mode``, ``test_capture_frl``, ``test_capture_pix``
     - func
     - none (held low)
     - none
   * - ``scan_in``, ``scan_en``
     - shift
     - 3 ns of scan_clk from the tester
     - setup and hold on scan_clk
   * - ``scan_out``
     - shift
     - 3 ns of scan_clk to the tester
     - clock-to-output from scan_clk
   * - ``phy_*``, ``vid_*``, ``pkt_*``, ``apb_p*``
     - shift
     - 3 ns of scan_clk from and to the tester
     - setup, hold and clock-to-output on scan_clk
   * - ``frl_rst_n``, ``pix_rst_n``, ``apb_rst_n``
     - shift
     - 3 ns of scan_clk from the tester
     - setup and hold on scan_clk, and combinational arcs to the outputs that each reset clears
   * - ``scan_en``, ``test_capture_frl`` into the frl_clk clock controller
     - shift
     - 4 ns from the pin, with clock latency ignored, and no hold
     - none
   * - ``scan_en``, ``test_capture_pix`` into the pix_clk clock controller
     - shift
     - 4.6835 ns from the pin, with clock latency ignored, and no hold
     - none
   * - ``test_mode``, ``apb_clk``
     - shift
     - none (held high and low)
     - none
   * - ``phy_*``
     - capture
     - 350 ps of frl_clk to the PHY
     - clock-to-output from frl_clk
   * - ``vid_*``, ``pkt_*``
     - capture
     - 760 ps of pix_clk from and to the display pipe
     - setup, hold and clock-to-output on pix_clk
   * - ``apb_p*``
     - capture
     - 3 ns of scan_clk from and to the tester
     - setup, hold and clock-to-output on scan_clk
   * - ``frl_rst_n``, ``pix_rst_n``, ``apb_rst_n``
     - capture
     - one period of the domain's clock from the pin (10 ns of scan_clk for ``apb_rst_n``), with clock
       latency ignored
     - none
   * - ``scan_out``
     - capture
     - none (false path)
     - none
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``test_capture_frl``, ``test_capture_pix``, ``apb_clk``
     - capture
     - none (``scan_en``, ``scan_in`` and ``apb_clk`` held low, the others high)
     - none

Each budget counts from the clock's mean arrival at its port registers. The constraints express this with
``-reference_pin`` on one register whose arrival is nearest that mean: the read clock pin of packet
buffer macro 1, behind its clock gate, for frl_clk, ``u_formatter.s0_data_q[68]`` for pix_clk and
``u_regs.prdata_q[27]`` for apb_clk. For scan_clk the register is chosen in the same way in each test
mode, among the registers that scan_clk reaches there. Every data port has a buffer beside its pin and is
registered inside the block. Minimum delays are 0 ps.

The timing models carry an arc for every port that their mode times, against the port's own clock. A
port that the mode holds constant or cuts with a false path has no arc. Neither has a path whose bound
ignores clock latency, because an arc against the clock pin would subtract the insertion delay. So the
reset pins have no arc in func and capture, and in shift the capture selects have none and ``scan_en``
has none into the clock controllers. Apply these bounds of the table at the top. In shift,
``test_mode`` bypasses the reset synchronisers, so each reset pin is timed as data on scan_clk and
reaches the outputs that it clears through the combinational arcs of the table.

Each mode's models are checked against flat timing of the routed block with that mode's constraints
(``make test_views``). In run 15 every side of every port agrees with it within the check's tolerance
except fourteen output sides, which read up to 0.33 ps less slack than flat timing (0.008 to 0.126 ps
beyond their tolerances): ``pkt_tready`` setup at SS and FF in func and capture, and ``scan_out[1]``,
``[3]``, ``[5]``, ``[7]``, ``[9]``, ``[11]`` and ``[13]`` setup at SS, TT or FF in shift. The models are
pessimistic there, so a top that times the block from its models is safe on those sides.

Reset behaviour
---------------

The reset pins are asynchronous and may be asserted at any time. Each is released inside the block
through a two-stage synchroniser of its own domain, so the top may release it at any time too.
``vid_ready``, ``pkt_tready``, ``apb_pready``, ``phy_lane_en`` and ``phy_data`` fall as soon as their
domain's reset is asserted, with or without a clock. The block's registers take a reset on an edge of
their own clock, and the other domains learn of it from those registers, so hold a domain's reset
asserted for at least two cycles of its clock, with the clock running. After those two cycles the clock
may stop. After a pix_clk reset, ``vid_ready`` and ``pkt_tready`` stay low until the configuration copy
has arrived from the APB domain, and ``ERRORS`` reads zero from a few apb_clk cycles after ``pix_rst_n``
is asserted until a few after it is released. A shorter ``pix_rst_n`` pulse, one that covers no rising
edge of pix_clk, clears the error counts only after its release, and a read of ``ERRORS`` near that
clear can return a count that the counters never held. While ``test_mode`` is high, the reset pins
reach the registers directly, so that the tester controls them.

Test
----

``test_mode`` selects the register clock: apb_clk while it is low, scan_clk while it is high. Change it
only while both clocks are parked low, at the entry to and the exit from test, because a change while
either clock runs can cut a pulse of the register clock.

The block has 16 scan chains of 246 or 247 flops each, from ``scan_in[i]`` to ``scan_out[i]``. The chains
invert where the scan flops do, and lockup latches join chain 8 (pix_clk to frl_clk) and chain 15 (frl_clk
to apb_clk) across the clock trees. The order of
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

In an at-speed capture the block's clock controller passes exactly two full-width pulses of that
domain's PLL clock. ``scan_en`` passes a two-stage synchroniser on the PLL clock and a count of eight, so
the pulses are the 10th and 11th rising edges after the first edge that samples ``scan_en`` low, or one
edge later when the fall arrives close to an edge. Raise ``scan_en`` again no earlier than 16 cycles of
that PLL clock after it fell. The pulse count and width are checked by the pulse test at zero delay and on
the routed netlist with extracted delays at SS and FF (widths 0.508 and 0.855 ns at SS, 0.505 and
0.848 ns at FF, for frl_clk and pix_clk). The edge positions follow from the controller's RTL and are not
measured by a test. The test inputs are static within a pattern.

Estimates
---------

The register files have a typical timing view only, which the constraints derate by 10% either way at
every corner. The read and write paths of the register files (setup +256.5 ps on the read path into the
unpacker at SS, hold +15.8 ps into line buffer macro 7 at FF, from ``make paths``), the macros' share of
power (38.1 mW) and the IR drop that follows from it are therefore estimates.

Shared definitions
------------------

Some of the link's coding is the block's own definition and not the HDMI specification's, and the PHY
and any receiver model must use the same. They are given in the plan: the control character codes
(section Characters), the data slot kinds (section Data slots), and the scrambler, the 16b/18b code and
the gearbox order (section Lane tail). The PHY sends ``phy_data[12n]`` first.
