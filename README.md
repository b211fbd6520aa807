# carina-frltx

carina-frltx is the HDMI 2.1 fixed-rate-link (FRL) transmit packetizer of a set-top box SoC. It packs
video from the display pipe or the DSC encoder, and audio and InfoFrame packets, into FRL character blocks
with Reed-Solomon parity, and sends them to the four-lane PHY at the east edge as 12 bits a lane a cycle of
the 1.0 GHz link clock. The block is RTL in SystemVerilog, laid out flat in ASAP7 with ten two-clock SRAM
macros, in three modes: functional, scan shift and at-speed capture.

This README describes **release 2.1**: release 2.0's routed layout with ECO 2, a metal-only change
that reads the packet buffer only when its rows or their contents may have changed. Its layout is that
of commit f045048 (DEF digest 7a302ca4...). From commit 6fb686a on, the repository holds it in the ECO
form: rtl/ is release 2.0's RTL, byte for byte, the read enable's change is the patch
eco/read_enable.patch, `make` from synthesis builds release 2.0's layout from the checkout, and
`make eco` builds release 2.1's on it, with no use of the repository's history.
Two spare cells of release 2.0 build the new read enable, and only the ten nets whose pins change are
routed again, so every cell, place and fill cell and the base layers stay as in release 2.0. The
workload's power falls from 51.1 mW to 46.1 mW. Release 2.1 is **signed off**: rebuilt from a clean
checkout, the whole sign-off gives SIGNOFF PASS in all three modes at the slow, typical and fast
corners, with the release bars and release 2.0's layout as its frozen start, and the project's own
checks of the specification's targets pass on it. One check of the hand-off views is open (below).
Release 2.0 is commit 1314946, release 1.1 commit 9af3af8 and release 1.0 commit d8ad515.

![floorplan of the routed layout](runs/layout.png)

The picture shows the register files in a north and a south row across the middle of the core, each with
its two clock gates (framed in red) beside its clock pins, the pix_clk registers
(orange) beside the video and packet pins on the west edge, the frl_clk registers (blue) beside the PHY
pins on the east edge, the APB registers (green) under the APB pins on the north edge, the nine
spare groups (black frames) over the registers of each domain, and the two spares that ECO 2 uses
(green frame) in the group west of the packet buffer.

## Targets and results

Figures from run 13, release 2.1 rebuilt in the ECO form from a fresh clone of 5a203e1 (the same layout
as run 12's, commit f045048), from its sign-off unless a row names another source. The own
measurements read the views' SPEF, which run 13 takes from the OpenROAD extractor, so their figures
differ from run 12's (runs/13-eco-form.rst lists both). A second fresh clone, of 790a21b, gave the same
digests, SIGNOFF PASS and own results, with the measurement test passing. The run records are in
[runs/](runs/README.rst).

| target (specification) | result | status | from |
| --- | --- | --- | --- |
| frl_clk 1.0 GHz and pix_clk 594 MHz, setup at SS with 5% OCV, all modes | +107.2 ps worst (func and capture), +433.4 ps (shift) | met | sign-off |
| hold at SS and FF, all modes, 10 ps uncertainty | +15.9 ps worst (shift, FF), +21.9 ps (func and capture, FF) | met | sign-off |
| port budgets: PHY 350 ps, video and packets 760 ps, APB 2.75 ns | timed against the mean clock arrival | met | sign-off (sdc, slack) |
| power in the workload run, at most 47 mW (release 2.1's goal) | 46.1 mW, against 51.1 mW in release 2.0 | met | sign-off (power, goals) |
| metal-only change: no cell added, removed, moved or resized, at most 10 nets rerouted | 0, 0, 0, 0 and 10; outline, pins, pin order and base layers of release 2.0 unchanged | met | sign-off (frozen, goals) |
| each macro clock pin toggles only when its port is accessed | toggles equal accesses on all 20 pins (47,052 of 298,640 source edges); packet buffer reads 105 a macro, against 17,669 | met | tests/macro_clocks |
| every character that the mapper uses is the one written | 13,179 requests in both request styles, 17 cases; fails on four bad enables | met | tests/read_enable |
| throughput, eight characters every three cycles (2,666 a thousand cycles) | 2,666 | met | bench, workload run |
| read-to-pin latency at most 14 cycles | 11 cycles for every video character | met | tests/latency |
| whole 8K 4:2:0 12-bit frame against the model | 4,320 lines and 412 packets intact | met | tests/frame |
| insertion delay at most 350 ps, frl_clk and pix_clk, func and capture, macros included | 190.2 ps and 217.6 ps at SS, 124.9 ps and 146.0 ps at FF | met | make measure |
| skew within frl_clk and within pix_clk at most 80 ps, macros included | 22.9 ps and 39.3 ps at SS, 21.3 ps and 35.6 ps at FF | met | make measure |
| macro clock pins no later than 40 ps after the flops' mean | at most 3.8 ps (frl_clk) and -6.1 ps (pix_clk) after the flops' mean at SS | met | make measure |
| macro gate enables timed at full rate, the packet buffer's new read enable among them | setup slack at least 416.5 ps at SS (packet buffer read gates 634.4 ps), hold at least 113.0 ps at FF | met | make measure |
| OCC: two full-width pulses a capture, no truncated pulse | 20 phases of each clock, scan_clk parked and running; on the routed netlist with extracted delays | met | tests/occ, tests/scan, tests/occ_sdf |
| OCC gate enable timed at full rate | setup and hold slack of at least 121.5 ps at SS and FF | met | make measure |
| SLVT at most 32% of cells | 2.8% | met | make measure |
| utilisation 52% in a 1.6:1 rectangle, long side east-west | 52.5%, core 134.35 x 83.97 um, 1.600 | met | make measure |
| outline goal, die area at most 12,200 um2 | 12,170.8 um2, die 138.35 x 87.97 um, release 1.1's | met | sign-off (goals, frozen) |
| pin edges and lane order | PHY east in lane order, video and packets west, APB, scan and test north | met | floorplan check |
| signals M1 to M7, M8 and M9 power only | no signal above M7 | met | sign-off (routing) |
| static IR drop at most 2.5% a rail, 3 mW a macro | 0.58% | met | sign-off (ir) |
| 16 scan chains within 2% of the mean | 241 to 242 flops | met | tests/scan |
| four-state reset check | no control output unknown after reset; the packet buffer's read enable known from the reset's first frl_clk edge, on the RTL and the ECO netlist | met | tests/xcheck |

Power in the workload run splits as below (`make power_split`, from sign-off's power/instances.tsv). The
macro pins' energy is the register file models' 1.345 pJ on each clock edge, with the data pins'
share, and the macro timing and power views are typical only, so the macro figures are estimates.

| part | release 1.1, mW | release 2.0, mW | release 2.1, mW |
| --- | --- | --- | --- |
| the specification's 3 mW a macro, which sign-off adds | 30.0 | 30.0 | 30.0 |
| macro pins, nearly all clock pins | 42.9 | 11.8 | 6.8 |
| of them each packet buffer macro | 4.29 | 2.52 | 0.02 |
| macro leakage | 1.3 | 1.3 | 1.3 |
| registers | 4.2 | 4.2 | 4.2 |
| clock tree and gates | 1.8 | 1.6 | 1.6 |
| logic | 2.2 | 2.2 | 2.2 |
| total | 82.3 | 51.1 | 46.1 |

The 6.8 mW left on the macro pins is nearly all the line buffer's: its read ports are open on 24% of
frl_clk cycles and its write ports on 13% of pix_clk cycles, which is what the traffic needs.

The block has 24,365 placed standard cells, 3,516 taps and 10 macros, with 90 spare cells (2 of them in
use) and 126 of their tie cells counted apart, from 17,989 synthesised cells of release 2.1's RTL,
against a first estimate of 47,000 placed instances.

## What is open

- The hand-off timing models miss flat timing of the routed block at eight output sides:
  apb_prdata[16] and apb_prdata[17] hold and `pkt_tready` setup at SS, `pkt_tready` setup at TT, and
  apb_prdata[16], apb_prdata[17], `pkt_tready` and `vid_ready` setup at FF, by up to 0.44 ps, 0.006 to
  0.14 ps beyond derived tolerances of 0.21 to 0.39 ps. Every other port agrees at SS, TT and FF.
  Release 2.1's views had six such sides on the router's own extraction, and release 1.1 ten APB
  output sides. A derate applied twice, the pin capacitance counted twice and common path pessimism
  removal were each tested by a run on release 1.1 and rejected, and the cause was not found
  (runs/08-eco-1.rst). The models are pessimistic on the failing sides. The item stands in
  signoff/pending as `views_port_models`; `make test_views` fails on it, so `make signoff` ends with
  an error after every other step has passed.
- The router's timer, which writes the timing models and runs the views' own checks, times the inputs
  of a gate that carry one signal as switching together; the OpenROAD timer, which sign-off uses, times
  them one by one. On the views it puts 10.3 ps more on the spare AO22, whose A1 and B1 share a net, so
  its flat timing gives the read enable's path 97.0 ps of setup slack at SS against sign-off's
  107.2 ps, within the views check's 20 ps (run 13). A top-level timer that models joint switching
  reads the same.
- Three mutants survive that no port can show (tb/README.md).
- The block bench never takes the packet buffer's pointer past 672 characters, so its wraps are tested
  only by tests/read_enable.
- The structure check finds no constant output on the spare cells' open pins and refuses an allow entry
  that matches nothing, so the spare groups are listed in a comment of the sign-off configurations
  instead. The AO22's four tie cells now drive nothing and stay in place.
- Spare flip-flops are plain flip-flops outside the scan chains, so a stage that a later change builds
  from one is not scanned. ECO 2 uses none.
- The macro gates' enables are not tested at speed by scan (the read that an at-speed enable decides is
  captured by no flop), and the gates' glitch freedom rests on the timing of their enables. The toggle
  check uses zero-delay models in functional mode only.
- The flow repairs the input ports' hold in shift against a window 30 ps earlier than the constraints'
  and puts a delay cell behind each scan input, because the flow's two-corner session picks another
  reference register for the port budgets than sign-off does.
- The whole 8K 4:2:0 frame of review case R2, the pulse simulation with extracted delays of case S6 and
  the four-state check of the routed netlist run in `make signoff` (tests/frame, tests/occ_sdf,
  tests/xcheck), not in CI, since they take minutes or need the routed layout.

## Release 2.1

Release 2.1 is ECO 2 on release 2.0's routed layout. Release 2.0's workload run read each packet buffer
macro on 17,669 of 18,735 frl_clk cycles, because `read_enable` was high whenever a committed word
waited, and sign-off put 5.0 mW on those two read clocks. That report lifted the RTL freeze for this
change alone (doc/plan.rst, Packet buffer read enable):

- `read_enable` now also needs the mapper's `rd_valid` or a low `pkt_ready`. The rows can change only
  on a request or after a reset or flush, and a word read before its commit is read again while
  `pkt_ready` is low, so every read that the mapper uses returns release 2.0's data and the ports
  behave cycle for cycle as before. The change is one line of the packet buffer, reviewed with
  concrete cases (doc/design_review.rst, P1 to P12). It is the patch eco/read_enable.patch, which make
  applies to a copy of rtl/ in build/eco/rtl; rtl/ stays release 2.0's RTL.
- The ECO stage (flow/eco.tcl, `make eco`) starts from release 2.0's routed database, finds the enable
  flop, its AOI21 and the inverted `pkt_ready` and `rd_valid` nets by query, takes the free spare AO22
  nearest the flop and the spare inverter nearest the AO22 off their tie nets (both in
  `spare_pix_clk_1`), wires them, and routes only the ten nets whose pins change while every other
  net is held fixed. It records each spare, its group and its wire (115.3 and 17.6 um).
- signoff/frltx_21.toml signs the ECO layout off against the patched copy and its synthesis (bench,
  coverage, mutants and equivalence on the copy), with release 2.0's routed DEF frozen (outline, pins,
  pin order, base layers) and goals of at most 47 mW, no cell added, removed, moved or resized, and at
  most ten nets rerouted.

| figure | release 2.0 | release 2.1 |
| --- | --- | --- |
| power in the workload | 51.1 mW | 46.1 mW |
| packet buffer read edges a macro, workload | 17,669 | 105 |
| worst setup, func and capture / shift | +116.0 / +433.4 ps | +107.2 / +433.4 ps |
| worst hold, func and capture / shift, FF | +21.9 / +16.3 ps | +21.9 / +15.9 ps |
| cells added, removed, moved, resized; nets rerouted | | 0, 0, 0, 0; 10 |
| spare cells free / in use | 90 / 0 | 88 / 2 |
| IR drop | 0.79% | 0.58% |

Signed off: setup, hold, electrical limits, crossings, equivalence with the patched RTL, the frozen
outline, pins and base layers, routing, DRC, LVS, IR drop, power with its goal, the ECO's goals, the
bench with coverage and mutants, and the outline goal, by the sign-off command; insertion delay, skew,
macro lateness, the gates' enables, SLVT share, utilisation, spare cells, the register clock's pulse
width, the clock controllers' gates and pulses, the macro clock toggles and the read enable's
characters by the project's own scripts.

To rebuild release 2.1, run `make signoff` in a clone of this commit (or of 6fb686a and later) with
the tools on PATH; it needs no history. The flow builds release 2.0's layout from synthesis in
build/flow and checks its DEF against the published digest 54874c7a... (`make release20`), the ECO
stage applies ECO 2 to that routed database in build/eco (`make eco`, to release 2.1's digest
7a302ca4...), make patches and synthesises a copy of the RTL for the equivalence checks, signs the ECO
layout off (signoff/frltx_21.toml), prints the power split and runs the own scripts on it. The views
land in build/views: the GDS, the abstract, the Liberty models and SPEF of each corner, the netlist,
the constraints of each mode and the pin order. The integration notes (doc/integration.rst) say how
to use them. Commit f045048, where rtl/ held the changed line, rebuilds the same layout with `make
signoff`, but unpacks release 2.0's commit from the history to do so.

`make` from synthesis (`make final`, `make gds`) builds release 2.0's layout, and `make eco` release
2.1's on it.

## Release 2.0

Release 2.0 is a new implementation from synthesis, not an ECO. Release 1.1's sign-off power report gave
82.3 mW in the workload, 42.9 mW of it on the macros' clock pins, which draw energy on every edge
whether the port is used or not. That report lifted the RTL freeze for this change (doc/plan.rst,
Macro clock gating):

- Each macro wrapper passes `wclk` and `rclk` through a `clock_gate` enabled by the port's own write
  or read enable, with the test enable low. The placement stage sizes the 20 gates to ICGx5, the tree
  stage stands each beside its macro's clock pin on the register tree and moves it up the tree until
  its macro pin is no later than its domain's flops.
- `clock_mux` is ECO 1's instantiated inverter and AO22, so release 2.0 keeps that fix.
- Nine spare groups (two inverters, two NAND2, two NOR2, an AO22, an AOI22, a flip-flop on its domain's
  tree and a buffer, inputs tied low) stand over the registers of the three domains, placed by query in
  the placement stage.
- The floorplan builds release 1.1's core, band and pins. `make release11` rebuilds release 1.1's
  layout from its own commit into build/release11, to its DEF digest ad481ad8..., as the start of the
  sign-off's frozen table, which keeps the outline, the pins and the pin order.

| figure | release 1.1 | release 2.0 |
| --- | --- | --- |
| power in the workload | 82.3 mW | 51.1 mW |
| macro pins' power, each line buffer / packet buffer macro | 4.29 / 4.29 mW | 0.84 / 2.52 mW |
| insertion frl_clk / pix_clk at SS | 205.9 / 230.0 ps | 191.0 / 217.9 ps |
| skew frl_clk / pix_clk at SS | 52.4 / 38.2 ps | 23.6 / 40.1 ps |
| latest macro pin after the flops' mean, frl_clk / pix_clk at SS | 39.7 / 26.0 ps | 2.8 / -6.4 ps |
| worst setup, func and capture / shift | +99.1 / +455.2 ps | +116.0 ps / +433.4 ps |
| worst hold, func and capture / shift, FF | +23.1 / +10.3 ps | +21.9 ps / +16.3 ps |
| clock gates, spare cells | 7, none | 27, 90 in 9 groups |
| utilisation | 52.4% | 52.5% |

Signed off: setup, hold, electrical limits, crossings, equivalence with the RTL, the frozen outline and
pins, routing, DRC, LVS, IR drop, power with its goal, the bench with coverage and mutants, and the
outline goal, by the sign-off command; insertion delay, skew, macro lateness, the gates' enables, SLVT
share, utilisation, spare cells, the register clock's pulse width, the clock controllers' gates and
pulses and the macro clock toggles by the project's own scripts.

To rebuild release 2.0 and sign it off, run `make signoff` in a clone of 1314946 with the tools on
PATH and the repository's history. It rebuilds release 1.1's layout from its commit in build/release11
(its own flow and ECO, with eight router threads), then release 2.0 from synthesis in build/flow, signs
it off (signoff/frltx.toml of that commit) and runs the own scripts on it (runs/11-release-2.0.rst).
This checkout's `make release20` builds the same layout from synthesis, without the history, and
checks its digest; release 2.0's own sign-off freezes release 1.1's layout, which needs the history.

## Release 1.1

Release 1.1 is commit 9af3af8. It is release 1.0's routed layout with ECO 1. Release 1.0's register
clock multiplexer was a behavioural select that synthesis merged with a shared `test_mode` inverter into
one OA222, and the tree builder fed apb_clk to it from two leaves. In functional operation the register
clock was the AND of two copies of apb_clk, narrowed by their skew, and the timer saw two clock paths
into every APB register. The patch in eco/ of that commit builds the multiplexer from an instantiated INVx1 and AO22x1,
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

To rebuild release 1.1, run `make signoff` in a clone of 9af3af8 with the tools on PATH. It rebuilds
release 1.0 from synthesis in build/flow, then the ECO in build/eco, signs off both
(signoff/frltx.toml and signoff/frltx_eco.toml of that commit) and runs the own scripts on the ECO
layout. Release 2.0's `make release11` builds only its layout, to the same DEF.

## Release 1.0

Release 1.0 is commit d8ad515. Rebuilt from a fresh clone by `make signoff` (29 minutes on eight
cores), it gives SIGNOFF PASS with 29 checks, and `signoff run signoff/frltx.toml --release` gives
SIGNOFF PASS with 29 checks, lock, goals and record included (runs/07-release.rst). Its RTL and flow
scripts are unchanged in release 1.1, and release 1.1's `make signoff` rebuilds its layout to the same
DEF and signs it off again. To rebuild it, run `make signoff` in a clone of d8ad515.

## Using it

`make signoff` builds release 2.0's layout from synthesis, the ECO layout of release 2.1 and its
hand-off views (`make views`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and the
pin order, in build/views), signs release 2.1 off, prints the power split (`make power_split`), and runs
the checks of the views (`make test_views`), the project's own measurements (`make measure`), the limiting
paths (`make paths`) and the own tests that need the routed layout (`make test_measure`,
`make test_scan_final`, `make test_macro_clocks`, `make test_xcheck_final`, `make test_occ_sdf`,
`make test_frame`). `make release11` rebuilds release 1.1's layout from its commit, which needs the
repository's history, as do release 1.1's and 1.0's own builds (clones of 9af3af8 and d8ad515).
`make probe_writer` repeats the port-model writer's derate run, and `make correlate` times the read
enable's path in the router's and the OpenROAD timer on both extractions (run 13).

The test command is `make ci`. It runs sign-off's lock, design, bench, coverage and mutation checks on
rtl/ and its lock, design and bench checks on the patched copy of release 2.1, the
flow from synthesis through detailed placement, equivalence of the placed netlist with the RTL, early
sign-off of the placed design in all three modes, the floorplan check and the project's own tests.
`.ci/run` installs what it needs and calls it.

The project needs these tools on PATH: `signoff` (the project's sign-off), the synthesis tool, the router,
the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst), Verilator for
the bench, OpenROAD for the hand-off SPEF, the correlation probe and layout pictures, and KLayout. `FLOW_HOME` must point to the flow's platforms, which hold the
ASAP7 kit. `build/` holds every result and is rebuilt from the committed files.

| folder | contents |
| --- | --- |
| rtl/, models/ | the RTL, and simulation models of the SRAM macros and of the kit's clock cells that the RTL instantiates |
| model/, tb/ | the reference model and the top-level bench |
| tests/ | the project's own tests: latency, clock controller, four-state reset, scan, floorplan check, measurements, views, macro clock toggles, packet buffer read enable, whole frame |
| constraints/ | one SDC for each mode |
| flow/, scripts/, tools/ | the layout flow by stage, checks and pictures, and everything that names a tool |
| signoff/ | the sign-off configurations (frltx_21.toml for release 2.1, frltx.toml for a layout from synthesis), the locked limits and the open items (pending) |
| doc/ | the plan, the interface, the integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
