# carina-frltx

carina-frltx is the HDMI 2.1 fixed-rate-link (FRL) transmit packetizer of a set-top box SoC. It packs
video from the display pipe or the DSC encoder, and audio and InfoFrame packets, into FRL character blocks
with Reed-Solomon parity, and sends them to the four-lane PHY at the east edge as 12 bits a lane a cycle of
the 1.0 GHz link clock. The block is RTL in SystemVerilog, laid out flat in ASAP7 with ten two-clock SRAM
macros, in three modes: functional, scan shift and at-speed capture.

This README describes **release 3.1**, laid out from synthesis in release 1.1's outline, pins and pin
order. Its figures come from run 15, a fresh clone of 2f8cc24 rebuilt by `make signoff`
([runs/15-release-3.1.rst](runs/15-release-3.1.rst)). Later commits change only the error counts test,
the documents and the run records.

Release 3.1 is **signed off**: the whole sign-off gives SIGNOFF PASS with 29 checks, and the release
bars (`signoff run --release`) pass. The hand-off timing models' agreement with flat timing stays open
(tb/pending, `views_port_models`), as in earlier releases.

![floorplan of the routed layout](runs/layout.png)

The picture shows the register files in a north and a south row across the middle of the core, each with
its two clock gates (framed in red) beside its clock pins, the pix_clk registers (orange) beside the video
and packet pins on the west edge, the frl_clk registers (blue) beside the PHY pins on the east edge, the APB
registers (green) under the APB pins on the north edge, and the spare groups (black frames) over the
registers of each domain. No spare is in use.

## Targets and results

| target (specification) | result | status | from |
| --- | --- | --- | --- |
| frl_clk 1.0 GHz and pix_clk 594 MHz, setup at SS with 5% OCV, all modes | +128.5 ps worst (pix_clk, func and capture), +383.3 ps (shift) | met | sign-off |
| hold at SS and FF, all modes, 10 ps uncertainty | +15.8 ps worst (FF, every mode) | met | sign-off |
| port budgets: PHY 350 ps, video and packets 760 ps, APB 2.75 ns | timed against the mean clock arrival | met | sign-off (sdc, slack) |
| power in the workload run, at most 47 mW (the release goal) | 46.2 mW | met | sign-off (power, goals) |
| static IR drop at most 2.5% a rail, 3 mW a macro | 0.63% (VDD), 0.55% (VSS) | met | sign-off (ir) |
| throughput, eight characters every three cycles (2,666 a thousand cycles) | 2,666 | met | bench, workload run |
| formatter at the pixel burst rate at every `ACC_WIDTH` from 384 to 768 | 6 low cycles in 3 lines of 60 beats, every format and depth, at 384, 512 and 768 | met | bench (buffers), tests/widths |
| `ERRORS` follows its counters within a few cycles | every read a count held 20 to 24.4 ns earlier, in a stream of one drop a pix_clk cycle and across pix resets | met | tests/error_counts |
| read-to-pin latency at most 14 cycles | 11 cycles for every video character | met | tests/latency |
| whole 8K 4:2:0 12-bit frame against the model | 4,320 lines and 412 packets intact | met | tests/frame |
| insertion delay at most 350 ps, frl_clk and pix_clk, func and capture, macros included | 188.5 ps and 231.3 ps at SS, 124.0 ps and 145.0 ps at FF | met | make measure |
| skew within frl_clk and within pix_clk at most 80 ps, macros included | 24.0 ps and 64.7 ps at SS, 23.0 ps and 44.2 ps at FF | met | make measure |
| macro clock pins no later than 40 ps after the flops' mean | at most 4.6 ps (frl_clk) and 8.9 ps (pix_clk) at SS | met | make measure |
| macro gate enables timed at full rate | setup slack at least 423.9 ps at SS, hold at least 110.3 ps at FF | met | make measure |
| each macro clock pin toggles only when its port is accessed | toggles equal accesses on all 20 pins (47,052 of 298,640 source edges) | met | tests/macro_clocks |
| OCC: two full-width pulses a capture, no truncated pulse | 20 phases of each clock, scan_clk parked and running; on the routed netlist with extracted delays | met | tests/occ, tests/scan, tests/occ_sdf |
| OCC gate enable timed at full rate | setup and hold slack of at least 119.1 ps at SS and FF | met | make measure |
| SLVT at most 32% of cells | 3.0% | met | make measure |
| utilisation 52% in a 1.6:1 rectangle, long side east-west | 52.9%, core 134.35 x 83.97 um, 1.600 | met | make measure |
| outline goal, die area at most 12,200 um2 | 12,170.8 um2, release 1.1's die | met | sign-off (goals, frozen) |
| pin edges and lane order | PHY east in lane order, video and packets west, APB, scan and test north | met | floorplan check |
| signals M1 to M7, M8 and M9 power only | no signal above M7 | met | sign-off (routing) |
| 16 scan chains within 2% of the mean | 247 to 248 flops, 3,953 scan flops | met | tests/scan |
| four-state reset check | no control output unknown after reset, on the RTL and the routed netlist | met | tests/xcheck |
| timing models of the ports in all three modes | models of func, shift and capture at SS, TT and FF; fourteen sides pessimistic by up to 0.33 ps, beyond tolerance by up to 0.13 ps | open | tests/views |

Power in the workload run splits as below (`make power_split`, from sign-off's power/instances.tsv).
The macro pins' energy is the register file models' 1.345 pJ on each clock edge, with the data pins'
share, and the macro timing and power views are typical only, so the macro figures are estimates.

| part | release 2.1, mW | release 3.1, mW |
| --- | --- | --- |
| the specification's 3 mW a macro, which sign-off adds | 30.0 | 30.0 |
| macro pins, nearly all clock pins | 6.8 | 6.8 |
| macro leakage | 1.3 | 1.3 |
| registers | 4.2 | 4.2 |
| clock tree and gates | 1.6 | 1.7 |
| logic | 2.2 | 2.2 |
| total | 46.1 | 46.2 |

The block has 24,786 placed standard cells, 3,516 taps and 10 macros, with 100 spare cells and 140 of
their tie cells in 10 groups counted apart, from 17,853 synthesised cells, against a first estimate of
47,000 placed instances.

## What is open

- The hand-off timing models miss flat timing of the routed block at fourteen sides, all pessimistic,
  by up to 0.33 ps and 0.008 to 0.126 ps beyond derived tolerances: `pkt_tready` setup at SS and FF in
  func and capture, and seven `scan_out` setups in shift. Earlier releases missed at other ports by the
  same kind of margin, and the cause was not found (runs/08-eco-1.rst). The item stands in tb/pending as
  `views_port_models`, and `make test_views` fails on it, so `make signoff` ends with an error after
  every other step.
- `ERRORS` is read safely across a pix reset only if `pix_rst_n` is held asserted as the integration
  notes, Reset behaviour, require; the block does not check it. tests/error_counts models late
  resolution only within 1 ns of an edge and with no skew between bits, its plain-RTL runs never mix
  bits, and its window is one pix_clk cycle looser than the design at its newest end. Its rule for reads
  after a clear is seen to fail alone only with the model's capture window widened to 2 ns on a fixed
  seed, in a run with many other failed reads.
- The formatter's sure-drain prediction and its fit check never change a result: tests/formatter, 30
  seeds at three widths and a bounded formal check of 18 to 36 cycles found no state in which a
  continuing beat fails the fit while the line buffer has room. Mutants of them survive every test.
- A fast clock stopped while its domain's reset is not asserted holds configuration writes until it
  runs again (integration notes, Reset behaviour). An apb reset during a configuration copy can give a
  domain a mixed copy until the copy of the reset values arrives, and a `WIDTH` above 16,380 pixels in
  4:4:4, 4:2:2 or 4:2:0 has no defined outcome (design review, release 3.0, V5 and V8).
- The block bench never takes the packet buffer's pointer past 672 characters, so its wraps are tested
  only by tests/read_enable.
- The structure check finds no constant output on the spare cells' open pins and refuses an allow entry
  that matches nothing, so the spare groups are listed in a comment of the sign-off configuration.
  Spare flip-flops are plain flip-flops outside the scan chains.
- The macro gates' enables are not tested at speed by scan, and the gates' glitch freedom rests on the
  timing of their enables. The toggle check uses zero-delay models in functional mode only.
- The flow repairs the input ports' hold in shift against a window 30 ps earlier than the constraints'
  and puts a delay cell behind each scan input, because the flow's two-corner session picks another
  reference register for the port budgets than sign-off does.

## Earlier releases

| release | commit | layout | record |
| --- | --- | --- | --- |
| 3.0 | e77e3ab | from synthesis in release 1.1's slot; not signed off, the locked bench top passed a parameter to the design | runs/14-release-3.0.rst |
| 2.1 | 186870d | release 2.0's layout with ECO 2, the packet buffer's read enable from two spares | runs/12-release-2.1.rst, runs/13-eco-form.rst |
| 2.0 | 1314946 | from synthesis in release 1.1's slot, macro clock gates | runs/11-release-2.0.rst |
| 1.1 | 9af3af8 | release 1.0's layout with ECO 1, the register clock multiplexer | runs/09-release-1.1.rst |
| 1.0 | d8ad515 | first release | runs/07-release.rst |

Each but release 3.0 was signed off with SIGNOFF PASS and the release bars in a fresh clone of its
commit, where `make signoff` rebuilds it. `make release11` here rebuilds release 1.1's layout from its
commit, for release 3.1's frozen outline and pins, which needs the repository's history.

## Using it

`make signoff` builds the layout from synthesis (`make final`, `make gds`) and its hand-off views
(`make views`: GDS, LEF, Liberty models of each mode at each corner, netlist, SPEF, SDC for each mode and
the pin order, in build/views), signs it off, prints
the power split (`make power_split`), and runs the checks of the views (`make test_views`), the
project's own measurements (`make measure`), the limiting paths (`make paths`) and the own tests that
need the routed layout (`make test_measure`, `make test_scan_final`, `make test_macro_clocks`,
`make test_xcheck_final`, `make test_occ_sdf`, `make test_frame`). `make probe_writer` repeats the
port-model writer's derate run.

The test command is `make ci`. It runs sign-off's lock, design, bench, coverage and mutation checks,
the flow from synthesis through detailed placement, equivalence of the placed netlist with the RTL,
early sign-off of the placed design in all three modes, the floorplan check and the project's own tests
(among them the error counts' crossing with synchronisers that resolve at random, the formatter under
line buffer back-pressure and the bench at `ACC_WIDTH` 384 and 512). `.ci/run` installs what it needs
and calls it.

The project needs these tools on PATH: `signoff` (the project's sign-off), the synthesis tool, the router,
the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst), Verilator for
the bench, OpenROAD for the hand-off SPEF and layout pictures, and KLayout. `FLOW_HOME` must point to the
flow's platforms, which hold the ASAP7 kit. `build/` holds every result and is rebuilt from the committed
files.

| folder | contents |
| --- | --- |
| rtl/, models/ | the RTL, and simulation models of the SRAM macros and of the kit's clock cells that the RTL instantiates |
| model/, tb/ | the reference model, the top-level bench and the open items (tb/pending) |
| tests/ | the project's own tests: latency, clock controller, four-state reset, scan, floorplan check, measurements, views, macro clock toggles, packet buffer read enable, error counts, formatter, accumulator widths, whole frame |
| constraints/ | one SDC for each mode |
| flow/, scripts/, tools/ | the layout flow by stage, checks and pictures, and everything that names a tool |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the plan, the interface, the integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
