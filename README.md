# carina-frltx

carina-frltx is the HDMI 2.1 fixed-rate-link (FRL) transmit packetizer of a set-top box SoC. It packs
video from the display pipe or the DSC encoder, and audio and InfoFrame packets, into FRL character blocks
with Reed-Solomon parity, and sends them to the four-lane PHY at the east edge as 12 bits a lane a cycle of
the 1.0 GHz link clock. The block is RTL in SystemVerilog, laid out flat in ASAP7 with ten two-clock SRAM
macros, in three modes: functional, scan shift and at-speed capture.

The block is **not signed off**. The RTL passes its bench, coverage and mutation checks, and the layout
has been taken through placement and a clock tree trial. Routing, the hand-off views and the whole
sign-off run are open.

![placed layout](runs/placed.png)

## Targets and results

Figures from commit 55c0eac unless a row says otherwise. The run records are in [runs/](runs/README.rst).

| target (specification) | result | status | from |
| --- | --- | --- | --- |
| frl_clk 1.0 GHz, setup at SS with 5% OCV | +90.4 ps at placement | met at placement, open after routing | run 2 |
| pix_clk 594 MHz | +135.3 ps at placement | met at placement, open after routing | run 2 |
| apb_clk 200 MHz | +1,334 ps at placement | met at placement | run 2 |
| hold at SS and FF, all modes | not repaired yet | open | |
| throughput, eight characters every three cycles (2,666 a thousand cycles) | 2,666 | met | bench, workload run |
| read-to-pin latency at most 14 cycles | 11 cycles for every video character | met | tests/latency |
| insertion delay at most 350 ps, frl_clk and pix_clk | 179.6 to 187.6 ps and 211.8 to 224.1 ps | met in the tree trial, open after routing | run 2 |
| skew within frl_clk and pix_clk at most 80 ps | 8.0 ps and 12.3 ps | met in the tree trial, open after routing | run 2 |
| OCC: two full-width pulses a capture, no truncated pulse | 20 phases of each clock, scan_clk parked and running | met | tests/occ |
| SLVT at most 32% of cells | 3.2% at placement | met at placement | run 1 |
| utilisation 52% in a 1.6:1 rectangle | 49.5% at placement, 133.9 x 83.7 um, 1.600 | open until routed | run 2 |
| pin edges and lane order | PHY east in lane order, video and packets west, APB, scan and test north | met | floorplan check |
| signals M1 to M7, M8 and M9 power only | set in the flow | open until routed | |
| static IR drop at most 2.5% a rail, 3 mW a macro | not measured | open | |
| 16 scan chains within 2% of the mean | 241 to 242 flops, 0.4% | met | tests/scan |
| port budgets, uncertainty and derates in all three modes | early sign-off passes in func, shift and capture | met before routing | CI |
| four-state reset check, scan shift simulation | pass | met | tests/xcheck, tests/scan |

## What is open

- Clock tree, hold repair, routing, fill, GDS and the hand-off views (LEF, Liberty, netlist, SPEF, SDC,
  pin order).
- The whole sign-off run (`make signoff`) in all three modes, with insertion delay, skew and IR drop
  measured on the routed block.
- The timing of each clock controller's gate enable, which the modes' case analysis holds constant: a run
  without that case analysis is not built yet.
- Coverage is measured (lines 99.8%, branches 99.4%) but joins CI only when the RTL is frozen.

## Using it

The test command is `make ci`. It runs sign-off's lock, design, bench and mutation checks, the flow from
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
| doc/ | the plan, the interface and the design review |
| runs/ | the table of runs and a record of each run that decided something |
