Clean checkout
==============

A fresh clone of commit 8513390, with an empty build folder, was rebuilt by ``make signoff`` from
synthesis to GDS and the hand-off views, with every stage on eight threads pinned to eight cores, and then
signed off and measured. The whole run took 28 minutes: 4 minutes of flow, 10 minutes of sign-off and the
rest in the own measurements and tests. The locked limits now hold the outline goal of 12,200 um2, and the
routed block was extracted with connection faults no longer allowed::

    route: 0 violations left by the router
    [INFO RCX-0045] Extract 25928 nets, 276700 pieces of metal, 134082 ccs
    PASS  slack        66 of 66 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 233 s
    PASS  routing      6 of 6 items passed, 245 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The extraction found no short and no open, in the route stage and in each corner's hand-off SPEF, so the
allowance and the comment about the router's leftover shorts were dropped. The clone had no locked limits
beside it, so the lock comparison was not applicable there. It passed in the runs that followed from the
project's own folder and in the release run.

Every figure equals run 5's to the last printed digit, so the flow repeats exactly at a fixed thread
count, and the record check judged them against runs/signoff.csv of run 5 and passed. The goal on the die
area passed at 12,170.8 um2. All own scripts passed: ``make measure`` and its bad-input test, the floorplan
check, the clock controller pulses at zero delay and with extracted delays, latency, the four-state
reset check and the whole frame.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func and capture, SS / TT / FF
     - +99.1 / +371.2 (func), +356.9 (capture) / +400.4 ps
   * - setup slack, shift, SS / TT / FF
     - +452.2 / +623.4 / +712.9 ps
   * - hold slack, func and capture, SS / TT / FF
     - +71.1 / +44.7 / +23.1 ps
   * - hold slack, shift, SS / TT / FF
     - +25.3 / +16.8 / +9.9 ps
   * - router violations, DRC violations
     - 0, 0
   * - outline
     - die 138.35 x 87.97 um (12,170.8 um2), core 134.35 x 83.97 um, 52.4%
   * - placed instances without fill and decap
     - 28,330: 24,804 standard cells, 3,516 taps, 10 macros (18,020 cells synthesised)
   * - power in the workload run, static IR drop
     - 82.3 mW (74.2 mW in the macros), 1.08%

What limits the block
---------------------

The paths below come from ``make paths``, which times the routed block with the hand-off SPEF of each
corner. Sign-off's own extraction gives setup about 10 ps better (+99.1 against +89.2 ps for frl_clk).
Its reports in build/signoff/frltx/timing name the same worst paths for frl_clk and apb_clk.

frl_clk, +89.2 ps at SS. The pacing rate in the register block feeds the mapper's credit bound through
17 cells, four of them full adders::

    Startpoint: u_regs.frl_pace_rate[2]$_SDFFE_PP0P_
    Endpoint: u_mapper.credit_bound[15]$_DFF_P_
                          160.3  160.3   clock network delay (propagated)
         1    1.5   83.6   46.9  631.0 ^ _32044_/CON (FAx1_ASAP7_75t_R)
                                1010.3   data arrival time
                          -30.0 1104.7   clock uncertainty
                                  89.2   slack (MET)

The pacing rate can be written only while the link is disabled, so for a faster grade the bound would be
computed once from the rate into a register, which takes the adder off the cycle.

pix_clk, +124.8 ps at SS. The formatter's line length in words is computed from the configuration's bits
per beat and line width through 26 cells, nine of them full adders, in one cycle, from
``u_formatter.cfg_bits_q`` to ``u_formatter.cfg_words_q``. The configuration too is written only while
the link is disabled, so a faster grade would spread this over two cycles. Sign-off's worst pix_clk path
is a different one, ``vid_sof`` into the formatter's short-line count at +140.4 ps, which its 760 ps
input budget limits.

apb_clk, +1,141.7 ps at SS. The address decode of the read-data multiplexer in the register block, from
``apb_paddr[9]`` to ``u_regs.prdata_q``, after the 2.75 ns input budget. It needs no change.

Register files into the unpacker, +186.8 ps at SS and +472.5 ps at FF. The read data leave the macros
240 ps after their clock, which reaches them 206 ps after the pin, and pass nine cells of column
selection::

    Startpoint: u_line_buffer.gen_ram[0].u_ram.u_macro
    Endpoint: u_unpacker.vid_chars[48]$_DFF_P_
                          205.8  205.8   clock network delay (propagated)
         2    5.4    9.2  239.8  445.6 v u_line_buffer.gen_ram[0].u_ram.u_macro/rdata_out[16] (fakeregfile_128x64)
                                 903.8   data arrival time
                          135.1 1135.1   clock network delay (propagated)
                                 186.8   slack (MET)

The register files' timing view is typical only and is derated by 10% either way, so this figure is an
estimate. A faster grade would register the read data at the macro before the column selection.

Crossings, +660.6 ps at SS in sign-off. The worst bound of 1.0 ns on a Gray-coded pointer from frl_clk to
pix_clk, ``u_line_buffer.rd_gray_q[8]`` to the first stage of ``u_pix_pointer_sync``, arrives in 304 ps,
of which two hold buffers take 178 ps.

Hold, +9.9 ps in shift at FF in sign-off. ``scan_in[9]`` to ``u_packet_buffer.rd_chars[45]``, whose
input budget is 0 ps from the mean arrival of scan_clk while the flop's own clock arrives later. The
flow's repair works to a hold margin of 30 ps, but in a session with both corners loaded, where the scan
inputs' budgets count from a reference register that the mixed arrivals choose. The same mistake in the
hand-off constraints, found by the view checks below, made shift hold at SS read 32 ps better than
sign-off's. Timed with the corrected hand-off constraints and SPEF, the worst shift hold at FF is
+13.8 ps. For more room, the repair would take the scan inputs' budgets from single-corner sessions.

The register files' clock pins arrive 39.7 ps (frl_clk) and 26.0 ps (pix_clk) after the flops' mean at
SS. On the read side this costs setup, and the read path still has +186.8 ps. On the write side it helps
setup and costs hold: the worst hold into the register files is +25.1 ps at FF, from the unpacker's read
address, which the repair met with hold buffers. Nothing fails, so the tree was left as it is.

Hand-off views
--------------

The first run of the view checks (tests/views, added after this run) on this layout found three faults,
fixed in 41679e9. The abstract kept the die's coordinates, with its upper-right corner as the size, so
every pin lay 52 or 160 nm off the layout's. The constraints named the slow library in 288
``set_driving_cell`` lines and could not be read at the fast corner, and the shift constraints counted
their budgets from a register chosen with both corners loaded, 32 ps off sign-off's shift hold at SS. The
port models gave the reset pins setup arcs less the insertion delay, 66 to 146 ps optimistic against the
bound of one period that ignores clock latency. The layout was not changed.
