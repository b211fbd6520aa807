Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who
worked concrete cases through it. A second set of cases was raised later on the same documents. Each row
gives the failing case, its severity, the fix that went into the plan, and the test or run that covers
it. The status of each test is kept in the run records and the pending lists.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 256-bit word read two words ahead of use waited about 12 cycles in the unpacker, so characters
       reached the pins 18 to 30 cycles after their read, past the limit of 14.
     - serious
     - The line buffer is read as 64-bit columns on the mapper's schedule, two a cycle, with no prefetch.
       The recount to a character's last bit is 12 cycles.
     - latency test (tests/latency), every video character over frames with islands and both half-quad
       block starts
   * - R2
     - A word-count descriptor could not end a 6,450-character line, and an 8K 4:2:0 12-bit line of 540
       words against a 256-word buffer deadlocked the formatter.
     - serious
     - The descriptor is written at ``vid_sol`` with the length in characters, each line starts on a new
       word, and the mapper sends a line while it arrives.
     - bench: 6,450- and 4,773-character lines and full-width 8K 4:2:0 12-bit lines against the model;
       tests/frame: a whole 8K 4:2:0 12-bit frame of 4,320 lines
   * - R3
     - With scan_clk parked, a glitch-free mux switching on each input's edges never released the scan
       side, and a pulse count started from ``scan_en`` expired before the PLL side opened.
     - serious
     - Two-cell PLL path (pulse ICG and OR2), scan side closed at once when ``scan_en`` falls, pulse
       count in the PLL domain, slow patterns through the scan side.
     - OCC pulse simulation with ``scan_en`` falling at 20 phases, scan_clk parked and running; scan
       load, capture and unload through a chain crossing from apb into frl
   * - R4
     - After ``frl_rst_n`` alone the frl copy returned to four lanes while the register read three, and a
       lane-count write in mid super block split its framing.
     - serious
     - Lane count, format and pacing change only while the link is disabled (refused otherwise), and each
       domain takes a fresh copy when its reset ends.
     - bench: each reset alone after setting three lanes, and a refused lane-count write while the link
       runs
   * - R5
     - Case analysis on ``scan_en`` never reached the gate enables, and under scan_clk the crossings
       between the apb and fast trees had about -115 ps of hold at the fast corner.
     - serious
     - Case analysis on the OCC gate enables in each mode's constraints, crossing bounds in every mode
       between different clocks only, same-clock paths under scan_clk timed and hold-repaired.
     - early sign-off in all three modes on the placed design, then capture and shift hold at the fast
       corner after routing
   * - R6
     - A pix reset after two beats of a packet, with the source resuming at beat three, committed a
       two-beat packet. A missing ``pkt_tlast`` filled the buffer and held ``pkt_tready`` low.
     - serious
     - Packets have a fixed beat count. A packet with ``pkt_tlast`` elsewhere is dropped and counted,
       and after a missing ``pkt_tlast`` the ingress discards to the next one.
     - bench: a pix reset at each beat, a three-beat packet and 300 beats without ``pkt_tlast`` (the
       discard ends at the next ``pkt_tlast``, so the 300 end with one), then 20 legal packets intact
   * - R7
     - With ``pix_rst_n`` asserted 0.5 ns after an edge, ``vid_ready`` stayed high to the next edge and
       a beat was lost. With frl_clk stopped, ``phy_lane_en`` stayed high through the reset.
     - serious
     - The handshake and PHY outputs are gated by the synchronised reset after their output registers.
     - bench: each reset at 10 phases under traffic, and an frl reset with frl_clk stopped
   * - R8
     - A four-cell OCC and three BUFx12 trunk stages took the insertion delay 40 to 200 ps past 350 ps.
     - serious
     - Two cells on the PLL path, SLVT OCC and clock buffers, clock nets on M5 to M7, a budget of about
       50 + 120 + 150 ps.
     - tree trial on the first placement, slow-corner latency to every flop and macro in func and capture
   * - R9
     - Five mirrored macros with 6 um channels need 71.8 um against a band of 57.8 um, and every macro
       input needs 50 ps of hold.
     - serious
     - Band at 30 to 70% of a 179 um core, 1 um halo, hold buffers between the rows, macro clock pins up
       to 40 ps early, HB cells allowed.
     - floorplan check in CI, placement check and channel density after hold repair
   * - R10
     - The frl logic budget was taken as 900 ps, but clock-to-output, setup, uncertainty, skew and clock
       OCV take about 266 ps.
     - serious
     - About 730 ps (15 gates) at frl and 1,400 ps at pix.
     - placed slow-corner timing with scan flops, clock gates and derates within 5% of each period
   * - R11
     - An outline sized from the first synthesis overshot 52% once scan, taps and tree and repair buffers
       were added.
     - serious
     - The core is sized from the scan-swapped netlist with taps and a buffer allowance, and fixed from
       the first full pass when the RTL is frozen.
     - utilisation of the placed and routed block in the floorplan check and the run records
   * - m1
     - At ``ACC_WIDTH`` 384 a partial DSC beat plus a full beat overflows the accumulator.
     - minor
     - ``vid_ready`` falls unless the beat it takes is placed in the next cycle, counting only the words
       that surely leave, and while the line buffer is full, unless a further whole beat fits.
     - bench: DSC lines with random valid gaps at the chosen ``ACC_WIDTH``, and the burst block at 384
       and 512 (tests/widths)
   * - m2
     - The register file cannot sit at north centre under the north macro row.
     - minor
     - It moves north-east, east of the north row.
     - floorplan script
   * - m3
     - Each macro's 4.3 mA needs via stacks to M8.
     - minor
     - The grid states its strap pitches and via stacks over the macros.
     - static IR drop in sign-off
   * - m4
     - Gray pointers jump on a one-side reset, ahead of the flush.
     - minor
     - The flush holds the other side first, and neither side acts on the other's pointer until the
       handshake has closed.
     - bench: each reset alone in mid-traffic
   * - m5
     - The APB, test and reset ports had no bounds in shift and capture.
     - minor
     - Each mode's constraints bound them.
     - early sign-off in shift and capture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After every reset the ingress discarded the first, correct packet while looking for a
       ``pkt_tlast``, and a packet with an early ``pkt_tlast`` also took the next, correct packet with it.
     - serious
     - A new packet starts after a reset, a flush or any ``pkt_tlast``. Discarding to the next
       ``pkt_tlast`` happens only when the fourth beat had none.
     - bench: the first packet after each reset arrives, and an early ``pkt_tlast`` loses only its own
       packet
   * - S2
     - In slow capture patterns scan_clk drives all trees, so the crossings became same-clock paths
       whose hold false paths hid a real hold miss.
     - serious
     - Crossing exceptions are written between different clocks only. Under scan_clk the functional
       paths of the crossings are timed and hold-repaired, with ``scan_en`` free in the shift mode's
       constraints.
     - hold at the fast corner in shift mode after routing
   * - S3
     - A line one beat short shifted every later line by the missing characters, because the reader
       trusted the descriptor's length.
     - serious
     - A short line is padded to its descriptor's length, beats past it are dropped up to ``vid_eol``,
       and both are counted.
     - bench: lines one beat short and one beat long, the next lines intact, and ``ERRORS``
   * - S4
     - After a pix reset alone, ``vid_ready`` could rise before the configuration copy arrived, so the
       first line was packed with the reset values of width and format.
     - serious
     - ``vid_ready`` and ``pkt_tready`` stay low until the copy has arrived and the flush has closed.
     - bench: a pix reset with the source holding ``vid_valid`` and ``vid_sof``, first line checked
   * - S5
     - A link disable in mid-line left the old line's descriptor and words in the buffer, to be served
       from the next mode's first frame.
     - serious
     - A link disable runs the same flush as a reset, the link starts only after it has closed, and the
       formatter waits for ``vid_sof``.
     - bench: disable in mid-line, new format, enable, first frame checked
   * - S6
     - Case analysis makes the OCC gate enables constant, so their clock-gating setup and hold at full
       rate are checked in no mode.
     - serious
     - A timing run for each OCC without case analysis on the PLL gate's enable, checking its gating
       setup and hold at both corners, and the pulse simulation repeated with extracted delays.
     - ``make measure`` on the routed layout (at least 124 ps of gating setup and hold at SS and FF), and
       tests/occ_sdf: the pulse test on the routed netlist with its SDF at SS and FF

Changes after the first placement
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The netlist came to 17,908 cells and about 2,600 um2, a third of the estimate, so the 179 x 112 um
       outline placed at 27% against the specification's 52%. The routed block has 28,330 placed
       instances without fill and decap cells (24,804 standard cells, 3,516 taps and 10 macros) from
       18,020 synthesised cells (run 6), so the corrected estimate is about 28,000 placed instances,
       against the first estimate of 47,000.
     - serious
     - The outline is computed from the measured netlist, taps and a 15% buffer allowance, 134.35 x
       83.97 um. The macro rows keep their arrangement, and the band takes 53% of the width. Two rows of
       33.6 um leave 14.8 um between them for the write side and hold buffers.
     - floorplan check in CI (utilisation window, aspect, rows, pins), routed utilisation in the run
       records
   * - A2
     - With the smaller outline the band's share of 30 to 70% can no longer hold five macros with their
       channels.
     - minor
     - The regions are split from the measured logic areas of each domain: pix 21%, band 53%, frl 25%.
     - floorplan script and check

Changes after release 1.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The register clock multiplexer was a behavioural select, which synthesis merged with a
       ``test_mode`` inverter shared with data logic into one OA222. The tree builder then fed apb_clk
       to it from two leaves, so in functional operation the register clock was the AND of two copies
       of apb_clk, its high phase narrowed by their skew (39.3 ps at SS), and the timer saw two clock
       paths into every APB register.
     - serious
     - ECO 1 (release 1.1): the multiplexer is an INVx1 for the select and an AO22x1 as the tree root,
       instantiated so that synthesis keeps them, with each clock on one pin. The ECO stage puts them in
       the OA222's sites on release 1.0's routed database and reroutes the seven nets whose pins change.
     - four-state check of the register clock in both ``test_mode`` values (tests/xcheck), scan through
       every chain of the ECO netlist (tests/scan), register clock figures in ``make measure``, and the
       ECO's sign-off with release 1.0's layout frozen

Release 2.0 review
------------------

The plan of the macro clock gates and the spare cells was reviewed against the requirements before
the first layout was signed off, with cases worked on the RTL, on the tree stage's checkpoint and in
short netlist simulations. Rows with severity none are cases that were worked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The spare flip-flops of frl_clk and pix_clk took the clock net of the first register the timer
       listed, a clock controller register on the raw PLL pin. In 400 shift cycles a spare flip-flop
       saw 4,000 PLL edges while the frl tree saw 400, so a change that used it would run outside
       scan and capture control.
     - serious
     - The placement stage takes the clock net of a register behind the clock controller, and the
       spare check requires each spare flip-flop to share a tree leaf with working flops.
     - ``spares`` in ``make measure``, which fails on a copy of the layout with a spare flip-flop on
       the frl_clk port net (tests/measure)
   * - G2
     - A spare flip-flop is a plain flip-flop placed after stitching, so a stage built from it is not
       scanned.
     - minor
     - Kept, and stated in the plan.
     - none
   * - G3
     - Gates that move up the tree gather on one trunk net a domain (66 fF, 66 to 94 ps of slew at the
       gates at the tree stage's estimate), which had no trunk rule because the rule was given before
       the gates moved.
     - minor
     - The trunk rule is given after the moves, to nets that feed buffers and macro gates.
     - insertion, skew and macro lateness in ``make measure`` at SS and FF on the routed block, and
       sign-off's clock and slew checks
   * - G4
     - The plan said the macros stay quiet in shift and that scan tests each enable at speed. In shift
       the gates follow the chains' data (99 to 247 edges of 400), and the read that an at-speed
       enable decides is captured by no flop.
     - minor
     - The plan states both, and rests the enables' timing on the timing checks.
     - gate enable setup and hold in ``make measure`` at SS and FF
   * - G5
     - The macro models charge 1.345 pJ on the falling edge too, which the plan left out.
     - minor
     - The plan gives both edges and marks the figure as an estimate.
     - sign-off's power check
   * - G6
     - The plan's enable table said reads happen only on active cycles and that a flush clears the
       enables. The line buffer's reads run on every cycle with unread words, and the packet buffer's
       read enable stays high while a packet waits and is cleared only by the frl reset.
     - minor
     - The table gives each enable as the RTL has it, with its share of cycles in the workload.
     - macro clock toggle check (tests/macro_clocks)
   * - G7
     - The plan said no register bank is gated, but the formatter gates three of its own.
     - minor
     - The plan names them.
     - none
   * - G8
     - An unknown enable after power-up.
     - none
     - The first edge passes an unknown enable, as the ungated macro took one, and the enables are
       known from the second edge after reset.
     - four-state reset check (tests/xcheck)
   * - G9
     - Enable setup and hold at the gate, whose clock arrives earlier than the flops' when it moves up.
     - none
     - At least 405 ps of setup at 1 GHz and 100 ps of hold at FF at the tree stage.
     - gate enable checks in ``make measure``
   * - G10
     - The macros' 50 ps input hold with earlier macro clocks.
     - none
     - Earlier macro clocks give hold more room, and hold repair keeps its margin.
     - sign-off's hold check in every mode at SS and FF
   * - G11
     - Insertion and skew with the gates in the tree.
     - none
     - Within the limits at the tree stage, with the macro pins 21 ps early to 2 ps late.
     - clock tree figures in ``make measure``
   * - G12
     - A read or write in the cycle a gate opens or closes, a reset of one domain, a flush, lane-mode
       and format changes.
     - none
     - The gate passes an edge exactly when the macro's own enable is high at it, so no access is
       lost or added. The bench passes every run on the new RTL.
     - the bench in sign-off, and sign-off's equivalence checks
   * - G13
     - The test enable tied low.
     - none
     - No scan flop sits behind a macro gate, so shift needs no open gate.
     - scan through every chain of the routed netlist (tests/scan)
   * - G14
     - The tree stage resized the gates from ICGx2 to ICGx5, after the placed netlist that CI proves.
     - minor
     - The placement stage sizes the gates, so the netlist that CI proves holds them.
     - equivalence of the placed netlist with the RTL in CI
   * - G15
     - Glitches on the gated clocks.
     - none
     - The gate's latch holds the enable through the high phase.
     - none beyond the timing of each enable; glitches are not simulated

Release 2.1 review
------------------

The plan of the packet buffer's read enable was reviewed against the requirements before the ECO was
signed off. Cases were worked on the RTL and on the ECO netlist: the bench's twelve tests with release
2.0's and release 2.1's RTL and netlists side by side (port traces equal in all twelve), a second pair
of macros on release 2.0's enable inside the block (none of 8,604 used characters differed), the same
with synchroniser bits resolving a cycle late at random, and 40 seeds of tests/read_enable. A
synchroniser that resolves more than a cycle late and the stuck-at coverage of stored patterns were
reasoned about only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The argument missed its simplest step: the block's mapper opens every island with a request of
       zero characters and keeps ``rd_valid`` high to the island's end, so every read that it uses is
       made as in release 2.0.
     - minor
     - The plan says so first and gives the ``pkt_ready`` term's purpose (a reader that opens with
       characters) and its cost, 9 reads in the workload.
     - tests/read_enable, both request styles, and four bad enables that must fail
   * - P2
     - The plan's case of a pointer waiting in the last word of a packet does not arise with the
       block's mapper, which never leaves the pointer inside a packet between islands.
     - minor
     - The plan says which cases apply only to other readers.
     - tests/read_enable, second request style
   * - P3
     - The note that unused characters may differ read as if it applied to the block.
     - minor
     - Worded for a reader that lets the pointer wait inside a packet.
     - none needed
   * - P4
     - The claim holds in the functional mode only. In a scan capture the enable flop captures the new
       next state.
     - minor
     - The plan says that patterns and expected responses come from release 2.1's netlist.
     - scan through every chain of the ECO netlist (tests/scan)
   * - P5
     - The plan did not name the spare group or give the added wire: the AO22 of ``spare_pix_clk_1``
       (the group's only one) adds 118 um, and ``pkt_ready``'s QN net grows from 3 to 96 um.
     - minor
     - The plan names the group; the ECO stage records each spare and its wire, and the run record
       gives the enable's slack.
     - the ECO stage's report, make measure
   * - P6
     - The plan counted six rerouted nets, but repair had given four of the AO22's inputs a tie cell
       of their own, so ten nets change.
     - minor
     - The plan lists ten nets, and the sign-off goal is at most 10.
     - sign-off's frozen check and its nets_rerouted figure
   * - P7
     - The bench never takes the pointer past 672 characters, so the wraps of the 64 rows and of the
       1,024-character pointer are not tested at block level.
     - minor
     - None in the bench, which is locked.
     - tests/read_enable, four laps of the rows
   * - P8
     - The figure of the packet buffer's read ports was given as 5.1 mW in one place and 5.0 mW in
       another, and the gate table said the mapper moves the pointer where a valid request is meant.
     - minor
     - Both corrected.
     - none needed
   * - P9
     - The RTL comment repeated the plan's list of cases.
     - minor
     - Cut to two lines.
     - none needed
   * - P10
     - First read after a packet commits into an empty buffer; a look-ahead word committed while the
       pointer waits before it; back-to-back islands; a flush with ``rd_valid`` low and high; an frl
       reset alone and a pix reset alone; every ``rd_shift`` value; the count cleared from the pix
       side in the cycle an island starts.
     - none
     - Each worked cycle by cycle: the commit is seen while ``pkt_ready`` is still low, which gives a
       read after the words were written, and a flush or reset clears ``pkt_ready`` with the pointer.
       A used lane's window index lies in [offset, offset + count - 1], at most 6.
     - tests/read_enable, directed cases; the bench
   * - P11
     - The first cycles after reset and power-up.
     - none
     - ``read_enable``, ``rd_valid`` and ``pkt_ready`` are reset registers. The count can be unknown
       after an frl reset only while the flush holds ``pkt_ready`` low, when both releases' enables
       are equal.
     - the four-state check on the RTL and on the ECO netlist (tests/xcheck)
   * - P12
     - Scan shift and capture with the two spare cells in the enable's logic.
     - none
     - Shift is unchanged, and in capture every stuck-at fault of the AO22 and the inverter can be set
       and seen at the enable flop.
     - scan through every chain of the ECO netlist (tests/scan)

Release 2.1 rebuild review
--------------------------

Release 2.1 was rebuilt from a fresh clone of 9d86998 and read against the requirements' rules for a
change asked for as an ECO. Both findings were worked by runs (run 13).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - finding
     - severity
     - fix
     - covered by
   * - E1
     - rtl/ held release 2.1's changed line, so the checkout's RTL was not that of the base layers it
       ships, the flow from synthesis built a layout that was neither release, and release 2.0's
       layout came only from the repository's history. The requirements keep the frozen design's RTL
       and scripts as they are and carry an ECO's RTL change as a patch in eco/.
     - major
     - rtl/ is release 2.0's RTL again, byte for byte; the change is eco/read_enable.patch, applied by
       make to a copy that release 2.1's synthesis, sign-off configuration, read enable test and
       four-state checks read. The flow builds release 2.0's layout from the checkout and checks its
       digest before the ECO starts.
     - a fresh clone's ``make signoff``: release 2.0's layout to 54874c7a..., the ECO layout to
       7a302ca4...; CI runs the bench on rtl/ and on the patched copy
   * - E2
     - The views' flat timing gave the read enable's path 25.0 ps less setup slack than sign-off, and
       the cause of 10.3 ps of it, on one cell, had not been found.
     - minor
     - Two causes found by runs: the router's timer times the spare AO22's A1 and B1, which share a
       net, as switching together (10.3 ps on the path; a timer model, listed in the integration
       notes), and the router's own extraction gave 8.7% more wire capacitance than the OpenROAD
       extractor that sign-off's figures agree with (14.3 ps). The views' SPEF now comes from the
       OpenROAD extractor. Equal input slew, load, library cell and library order were tested and
       ruled out.
     - ``make correlate``; ``make test_views`` (sign-off slacks within 20 ps)

Release 3.0 review
------------------

The plan's configuration copies, the crossing of the error counts and the formatter's buffering were
reviewed after the changes of release 3.0, by a reviewer who had only the requirements, the plan and the
interface and worked cases through them cycle by cycle. Findings that needed no change of the design were
answered in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A pix reset with one or two pix_clk edges inside can end before the apb side samples the pix
       domain's flag, and the crossing registers, cleared at the reset's end, then changed several bits
       under a read that the flag no longer masked, so ERRORS could read a value that never existed.
     - serious
     - The crossing registers clear with the reset, and the apb side took each count only when two
       successive synchronised samples agreed. That held ERRORS through a stream of errors, and
       release 3.1 replaces it: the sample across the clear is replaced by zero under the pix reset
       pin's own synchroniser on apb_clk (plan, Clocks).
     - tests/error_counts (pix resets and error streams, with synchronisers that resolve at random)
   * - V2
     - A short reset that the apb side does not see would leave the domain without its fresh copy, and
       a request already high at the reset's end would close without a copy.
     - none
     - No fault: the domain holds its ask until a copy arrives, so the ask brings a copy in both cases.
       The plan now says so.
     - bench, resets and reset_phases runs
   * - V3
     - A VIDEO or WIDTH copy that reaches the formatter in mid-line would close the line at the new
       length against its descriptor.
     - none
     - No fault: a line keeps the format, depth and width of its first beat. The plan now says so.
     - bench, registers run (disable in mid-line, reprogram, enable)
   * - V4
     - The rule that a copy starts "only when no configuration write can complete in the next two
       cycles" could not be built as written, the table of requests and the plan disagreed on a CTRL
       write before another configuration write, and a refused write's wait was not given.
     - major
     - The documents give the built rule: a copy starts in a cycle with no configuration write on the
       bus or with one that waits, the table has a row for each order, and a refused write completes
       with no wait state and sends no copy.
     - bench, registers run (consecutive transfers)
   * - V5
     - A fast clock stopped while its reset is not asserted leaves a copy unacknowledged, so a
       configuration write waits until the clock runs again.
     - major
     - The interface and the integration notes require a fast clock to stop only while its reset is
       asserted, after at least two of its cycles.
     - bench, resets run (config_in_reset with frl_clk stopped inside the reset)
   * - V6
     - The interface gave only a full line buffer as a cause of ``vid_ready`` low.
     - minor
     - It also gives the two cycles after each line's first beat and the zero words of a short line.
     - bench, buffers run (burst block)
   * - V7
     - At ``ACC_WIDTH`` 384 with 144-bit beats, a line whose last word holds 128 bits and the next line's
       first beat need 400 bits.
     - none
     - No fault at the ports: the next line's first beat waits for no rounding, and the two cycles of
       ``vid_ready`` low after it let the rounded word leave. The formatter alone at 384, 512 and 768,
       with back-to-back lines of 7, 8 and 24 beats of 12-bit 4:4:4 and of DSC and the line buffer never
       full, had exactly two low cycles a line.
     - that run by hand, not kept as a test; tests/formatter (no stall outside the plan's causes)
   * - V8
     - An apb reset during a copy clears the held values at the edge of the request, and a domain could
       take a mixed copy until the reset-values copy arrives. A ``WIDTH`` above 16,380 pixels in 4:4:4,
       4:2:2 or 4:2:0 has no defined outcome.
     - minor
     - Not changed in release 3.0 (no new feature): both are listed as open in the run record.
     - none
   * - V9
     - ``ACC_WIDTH`` 768 is chosen to come nearest the instance estimate.
     - none
     - Kept: the requirements set the size parameter within its accepted range to come nearest the
       estimate, and the width serves the formatter's buffering.
     - none
