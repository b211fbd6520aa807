# carina-frltx

carina-frltx is the HDMI 2.1 fixed-rate-link (FRL) transmit packetizer of a set-top box SoC. It packs
video from the display pipe or the DSC encoder, and audio and InfoFrame packets, into FRL character blocks
with Reed-Solomon parity, and sends them to the four-lane PHY at the east edge as 12 bits a lane a cycle of
the 1.0 GHz link clock. The block is RTL in SystemVerilog, laid out flat in ASAP7 with ten two-clock SRAM
macros, in three modes: functional, scan shift and at-speed capture.

The block is **signed off**: the whole sign-off run gives SIGNOFF PASS in all three modes at the slow,
typical and fast corners, and the project's own checks pass. The RTL is frozen at commit a1e158f.

![floorplan of the routed layout](runs/layout.png)

## Targets and results

Figures from the layout of commit 25c4387 (run 5), from sign-off unless a row names another source. The
run records are in [runs/](runs/README.rst).

| target (specification) | result | status | from |
| --- | --- | --- | --- |
| frl_clk 1.0 GHz and pix_clk 594 MHz, setup at SS with 5% OCV, all modes | +99.1 ps worst (func and capture), +452 ps (shift) | met | sign-off |
| hold at SS and FF, all modes, 10 ps uncertainty | +9.9 ps worst (shift, FF), +23.1 ps (func and capture, FF) | met | sign-off |
| port budgets: PHY 350 ps, video and packets 760 ps, APB 2.75 ns | timed against the mean clock arrival | met | sign-off (sdc, slack) |
| throughput, eight characters every three cycles (2,666 a thousand cycles) | 2,666 | met | bench, workload run |
| read-to-pin latency at most 14 cycles | 11 cycles for every video character | met | tests/latency |
| whole 8K 4:2:0 12-bit frame against the model | 4,320 lines and 412 packets intact | met | tests/frame |
| insertion delay at most 350 ps, frl_clk and pix_clk, func and capture | 205.9 ps and 230.0 ps at SS | met | make measure |
| skew within frl_clk and within pix_clk at most 80 ps, macros included | 52.4 ps and 38.2 ps at SS | met | make measure |
| OCC: two full-width pulses a capture, no truncated pulse | 20 phases of each clock, scan_clk parked and running; on the routed netlist with extracted delays at SS and FF, widths 0.508 and 0.851 ns at SS | met | tests/occ, tests/scan, tests/occ_sdf |
| OCC gate enable timed at full rate | setup and hold slack of at least 124 ps at SS and FF | met | make measure |
| SLVT at most 32% of cells | 1.9% | met | make measure |
| utilisation 52% in a 1.6:1 rectangle, long side east-west | 52.4%, 134.35 x 83.97 um, 1.600 | met | make measure |
| pin edges and lane order | PHY east in lane order, video and packets west, APB, scan and test north | met | floorplan check |
| signals M1 to M7, M8 and M9 power only | no signal above M7 | met | sign-off (routing) |
| static IR drop at most 2.5% a rail, 3 mW a macro | 1.08% | met | sign-off (ir) |
| 16 scan chains within 2% of the mean | 241 to 242 flops, 0.4% | met | tests/scan |
| four-state reset check | no control output unknown after reset | met | tests/xcheck |

Power in the workload run is 82.3 mW, of it 74.2 mW in the macros. The macro timing views are typical
only, so paths through the macros are estimates with a 10% derate.

## What is open

- The design came to about 18,000 synthesised cells and 24,800 placed cells, against an estimate of
  47,000 placed instances, with `ACC_WIDTH` at the top of its range. The outline was sized from the
  measured netlist, as the design review records.
- Three mutants survive that no port can show (tb/README.md).
- The macros' clock pins arrive 26 to 40 ps after the flops at SS, where the plan allowed them early. Skew
  and hold are met.
- The whole 8K 4:2:0 frame of review case R2 and the pulse simulation with extracted delays of case S6
  run in `make signoff` (tests/frame, tests/occ_sdf), not in CI, since they take minutes and need the
  routed layout.

## Using it

`make signoff` rebuilds every stage to GDS and the hand-off views (`make views`: GDS, LEF, Liberty for
each corner, netlist, SPEF, SDC for each mode and the pin order, in build/views) and runs the whole
sign-off and the project's own measurements.

The test command is `make ci`. It runs sign-off's lock, design, bench, coverage and mutation checks, the flow from
synthesis through detailed placement, equivalence of the placed netlist with the RTL, early sign-off of
the placed design in all three modes, the floorplan check and the project's own tests. `.ci/run` installs
what it needs and calls it.

The project needs these tools on PATH: `signoff` (the project's sign-off), the synthesis tool, the router,
the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst), Verilator for
the bench, and OpenROAD for layout pictures. `FLOW_HOME` must point to the flow's platforms, which hold the
ASAP7 kit. `build/` holds every result and is rebuilt from the committed files.

| folder | contents |
| --- | --- |
| rtl/, models/ | the RTL, and simulation models of the SRAM macros and two kit clock cells |
| model/, tb/ | the reference model and the top-level bench |
| tests/ | the project's own tests: latency, clock controller, four-state reset, scan, floorplan check |
| constraints/ | one SDC for each mode |
| flow/, scripts/, tools/ | the layout flow by stage, checks and pictures, and everything that names a tool |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the plan, the interface, the integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
