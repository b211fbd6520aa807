# carina-frltx

carina-frltx is the HDMI 2.1 fixed-rate-link (FRL) transmit packetizer of a set-top box SoC. It packs
video from the display pipe or the DSC encoder, and audio and InfoFrame packets, into FRL character blocks
with Reed-Solomon parity, and sends them to the four-lane PHY at the east edge as 12 bits a lane a cycle of
the 1.0 GHz link clock. The block is RTL in SystemVerilog, laid out flat in ASAP7 with ten two-clock SRAM
macros, in three modes: functional, scan shift and at-speed capture.

This README describes **release 1.1**, commit 9af3af8: release 1.0's routed layout with ECO 1, which
builds the register clock multiplexer from kit cells. Release 1.1 is **signed off**: rebuilt from a clean
checkout, the whole sign-off of the ECO layout gives SIGNOFF PASS in all three modes at the slow, typical
and fast corners, with the release bars and release 1.0's layout as its frozen start, and the project's
own checks of the specification's targets pass on it. One check of the hand-off views is open (below).
The RTL is frozen at commit a1e158f and changed for release 1.1 only by the patch in eco/. Release 1.0
is commit d8ad515.

![floorplan of the routed layout](runs/layout.png)

The picture shows the register files in a north and a south row across the middle of the core, with logic
in the channel between them, the pix_clk registers (orange) beside the video and packet pins on the west
edge, the frl_clk registers (blue) beside the PHY pins on the east edge, and the APB registers (green)
under the APB pins on the north edge.

## Targets and results

Figures from run 9, release 1.1 (commit 9af3af8) rebuilt in a fresh clone from synthesis through release
1.0's layout and the ECO, from sign-off of the ECO layout unless a row names another source. The run
records are in [runs/](runs/README.rst).

| target (specification) | result | status | from |
| --- | --- | --- | --- |
| frl_clk 1.0 GHz and pix_clk 594 MHz, setup at SS with 5% OCV, all modes | +99.1 ps worst (func and capture), +452 ps (shift) | met | sign-off |
| hold at SS and FF, all modes, 10 ps uncertainty | +10.3 ps worst (shift, FF), +23.1 ps (func and capture, FF) | met | sign-off |
| port budgets: PHY 350 ps, video and packets 760 ps, APB 2.75 ns | timed against the mean clock arrival | met | sign-off (sdc, slack) |
| throughput, eight characters every three cycles (2,666 a thousand cycles) | 2,666 | met | bench, workload run |
| read-to-pin latency at most 14 cycles | 11 cycles for every video character | met | tests/latency |
| whole 8K 4:2:0 12-bit frame against the model | 4,320 lines and 412 packets intact | met | tests/frame |
| insertion delay at most 350 ps, frl_clk and pix_clk, func and capture | 205.9 ps and 230.0 ps at SS, 126.5 ps and 138.5 ps at FF | met | make measure |
| skew within frl_clk and within pix_clk at most 80 ps, macros included | 52.4 ps and 38.2 ps at SS | met | make measure |
| OCC: two full-width pulses a capture, no truncated pulse | 20 phases of each clock, scan_clk parked and running; on the routed netlist with extracted delays, widths 0.508 and 0.851 ns at SS, 0.503 and 0.847 ns at FF | met | tests/occ, tests/scan, tests/occ_sdf |
| OCC gate enable timed at full rate | setup and hold slack of at least 124 ps at SS and FF | met | make measure |
| SLVT at most 32% of cells | 1.9% | met | make measure |
| utilisation 52% in a 1.6:1 rectangle, long side east-west | 52.4%, core 134.35 x 83.97 um, 1.600 | met | make measure |
| outline goal, die area at most 12,200 um2 | 12,170.8 um2, die 138.35 x 87.97 um | met | sign-off (goals) |
| pin edges and lane order | PHY east in lane order, video and packets west, APB, scan and test north | met | floorplan check |
| signals M1 to M7, M8 and M9 power only | no signal above M7 | met | sign-off (routing) |
| static IR drop at most 2.5% a rail, 3 mW a macro | 1.08% | met | sign-off (ir) |
| 16 scan chains within 2% of the mean | 241 to 242 flops, 0.4% | met | tests/scan |
| four-state reset check | no control output unknown after reset, register clock known and following the selected clock with test_mode low and high | met | tests/xcheck |

Power in the workload run is 82.3 mW, of it 74.2 mW in the macros. The macro timing views are typical
only, so paths through the macros are estimates with a 10% derate. The block has 28,330 placed instances
without fill and decap cells (24,804 standard cells, 3,516 taps and 10 macros) from 18,020 synthesised
cells, against a first estimate of 47,000. The corrected estimate is about 28,000.

The limiting paths are the pacing rate into the mapper's credit bound (frl_clk, +89 ps with the hand-off
SPEF), the formatter's line length arithmetic (pix_clk, +125 ps) and the scan inputs' hold in shift at FF
(+10.3 ps). Run 6 gives each with what a faster grade would change.

## What is open

- The hand-off timing models miss flat timing of the routed block at 10 APB output sides: six holds at
  SS (apb_prdata[4] reads 0.44 ps less slack, 0.06 ps beyond its derived tolerance of 0.38 ps) and four
  setups at FF, against derived tolerances of 0.006 to 0.4 ps. Every other port agrees at SS, TT and FF.
  The model writer's own table values lie 0.04 to 0.09 ps below flat timing on the early side and 0.13
  to 0.42 ps above it on the late side, at the tables' own load points. A derate applied twice, the pin
  capacitance counted twice and common path pessimism removal were each tested by a run and rejected,
  and the cause was not found (runs/08-eco-1.rst). The same late deviation, up to 1.10 ps on `vid_ready`
  and `pkt_tready`, lies inside the tolerance of the other outputs, whose interpolation allowance is
  larger. The models are pessimistic on the failing sides. `make test_views` fails on them, so
  `make signoff` ends with an error after every other step has passed, and the item stands in
  signoff/pending as `views_port_models`.
- Three mutants survive that no port can show (tb/README.md).
- The macros' clock pins arrive 26 to 40 ps after the flops at SS, where the plan allowed them early. This
  costs the read path setup, which keeps +186.8 ps, and the write side hold, met with buffers at +25.1 ps.
- The hand-off constraints give shift hold at SS 13.9 ps more slack than sign-off (+39.9 against
  +26.0 ps), because each reads its own extraction and chooses its own reference register for the
  scan inputs' budgets. Both are within the record tolerance of 20 ps.
- The four-state and scan tests of the new register clock multiplexer use zero-delay cell models, so a
  glitch from a change of `test_mode` while a clock runs is not simulated. The integration notes require
  `test_mode` to change only with both clocks parked.
- The whole 8K 4:2:0 frame of review case R2 and the pulse simulation with extracted delays of case S6
  run in `make signoff` (tests/frame, tests/occ_sdf), not in CI, since they take minutes and need the
  routed layout.

## Release 1.1

Release 1.1 is commit 9af3af8. It is release 1.0's routed layout with ECO 1. Release 1.0's register
clock multiplexer was a behavioural select that synthesis merged with a shared `test_mode` inverter into
one OA222, and the tree builder fed apb_clk to it from two leaves. In functional operation the register
clock was the AND of two copies of apb_clk, narrowed by their skew, and the timer saw two clock paths
into every APB register. The patch in eco/ builds the multiplexer from an instantiated INVx1 and AO22x1,
with each clock on one pin and the inverted select private. The ECO stage (`make eco`) puts the two cells
in the OA222's sites on release 1.0's routed database, removes the leaf buffer that fed only the OA222's
second clock pin, and reroutes only the seven nets whose pins change.

| figure, SS | release 1.0 | release 1.1 |
| --- | --- | --- |
| apb_clk high phase at the APB registers (half period 2,500 ps) | 2,460.7 ps | 2,494.7 ps |
| apb_clk paths into each APB register | 2 | 1 |
| APB input setup / hold slack | +1,141.7 / +89.1 ps | +1,151.8 / +99.1 ps |
| cells added / removed / moved, nets rerouted | | 2 / 2 / 0, 7 |
| port-model sides outside tolerance | 13 | 10 |

Rebuilt from a fresh clone by `make signoff` (48 minutes on eight cores), release 1.0's layout comes
out with its own DEF (digest cc66a482...) and signs off with SIGNOFF PASS, and the ECO layout (digest
ad481ad8...) gives SIGNOFF PASS with release 1.0's layout frozen: outline, pins, pin order and placement
unchanged but for the two replaced cells. `signoff run signoff/frltx_eco.toml --release` gives SIGNOFF
PASS with 30 checks, lock, frozen, goals and record included (runs/09-release-1.1.rst).

Signed off: setup, hold, electrical limits, crossings, equivalence with the patched RTL, the frozen
layout, routing, DRC, LVS, IR drop, power, the bench with coverage and mutants on the patched RTL, the
outline goal and the ECO's goals, by the sign-off command; insertion delay, skew, SLVT share,
utilisation, the register clock's pulse width and the clock controller's gates and pulses by the
project's own scripts.

Open: the port-model residual of the view checks (signoff/pending, `views_port_models`) and the listed
weaknesses above. The commits after 9af3af8 change the documents, the tools' notes and the bad-input
cases of the measurement and scan tests, not the design, the flow or the sign-off configurations.

To rebuild release 1.1, run `make signoff` in a clone of 9af3af8 with the tools on PATH. It rebuilds
release 1.0 from synthesis in build/flow, then the ECO in build/eco, signs off both
(signoff/frltx.toml and signoff/frltx_eco.toml) and runs the own scripts on the ECO layout. The views
land in build/views: the GDS, the abstract, the Liberty models and SPEF of each corner, the netlist, the
constraints of each mode and the pin order. The integration notes (doc/integration.rst) say how to use
them. Release 1.0's layout alone is `make gds`, and its views are
`make views LAYOUT=build/flow VIEWS=build/views_1.0`.

## Release 1.0

Release 1.0 is commit d8ad515. Rebuilt from a fresh clone by `make signoff` (29 minutes on eight
cores), it gives SIGNOFF PASS with 29 checks, and `signoff run signoff/frltx.toml --release` gives
SIGNOFF PASS with 29 checks, lock, goals and record included (runs/07-release.rst). Its RTL and flow
scripts are unchanged in release 1.1, and release 1.1's `make signoff` rebuilds its layout to the same
DEF and signs it off again.

## Using it

`make signoff` rebuilds release 1.0's layout from synthesis, the ECO on it and the hand-off views of the
ECO layout (`make views`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and the pin
order, in build/views), signs off both layouts, and runs the checks of the views (`make test_views`),
the project's own measurements (`make measure`), the limiting paths (`make paths`) and the own tests
that need the routed layout, the ECO's among them (`make tests_eco`). `make probe_writer` repeats the
port-model writer's derate run. `LAYOUT=build/flow` points the views, measurements and tests at release
1.0's layout instead.

The test command is `make ci`. It runs sign-off's lock, design, bench, coverage and mutation checks, the
lock, design and bench checks of the patched RTL, the flow from synthesis through detailed placement,
equivalence of the placed netlist with the RTL, early sign-off of the placed design in all three modes,
the floorplan check and the project's own tests, with the four-state check of the patched RTL. `.ci/run`
installs what it needs and calls it.

The project needs these tools on PATH: `signoff` (the project's sign-off), the synthesis tool, the router,
the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst), Verilator for
the bench, and OpenROAD and KLayout for layout pictures. `FLOW_HOME` must point to the flow's platforms, which hold the
ASAP7 kit. `build/` holds every result and is rebuilt from the committed files.

| folder | contents |
| --- | --- |
| rtl/, models/ | the RTL, and simulation models of the SRAM macros and two kit clock cells |
| eco/ | ECO 1's patch to the RTL and models of its two kit cells |
| model/, tb/ | the reference model and the top-level bench |
| tests/ | the project's own tests: latency, clock controller, four-state reset, scan, floorplan check, measurements, views, ECO stage, whole frame |
| constraints/ | one SDC for each mode |
| flow/, scripts/, tools/ | the layout flow by stage, checks and pictures, and everything that names a tool |
| signoff/ | the sign-off configurations of release 1.0 and of the ECO, and the locked limits |
| doc/ | the plan, the interface, the integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
