Release 3.0
===========

Release 3.0 mends five faults of release 2.1 and widens the hand-off timing models to the scan shift
and capture modes. The mends change logic in the register file and the formatter, which a metal-only
ECO on release 2.1's database could not carry, so release 3.0 is a new run of the flow from synthesis
in release 1.1's outline, pins and pin order (frozen, as in release 2.0). Release 2.1's read enable
line stands in rtl/packet_buffer.sv, and the ECO form of release 2.1 (the patch, the ECO stage and its
sign-off configuration) is retired.

Faults and mends
----------------

Each fault failed a test of the locked bench, or an own test, on the RTL of 186870d (release 2.1), and
passes after its mend.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - cause
     - mend
   * - CTRL writes on consecutive transfers: the link never stopped, or ``phy_lane_en`` went from 1111
       to 0111 in mid super block (registers run)
     - a copy started only with no configuration write on the bus, so consecutive writes merged into one
       copy and the frl side saw only the last ``link_enable``, with the new lane count
     - a CTRL write waits for copies still to be sent, and the next configuration write waits for the
       CTRL write's own copy
   * - a configuration write waited for the whole of a held frl or pix reset (resets run,
       config_in_reset)
     - the destination's acknowledge is held in its reset, so the request and every later write waited
     - each fast domain sends a flag, low in its reset, and the apb side drops that domain's copy while
       the flag is low; a domain takes only a request that rises after its reset and asks for a fresh
       copy
   * - a line taken with ``WIDTH`` 0 corrupted the first word of the next line (registers run)
     - only DSC beats were masked to their bit count, so a beat of no bits was ORed into the
       accumulator
     - every beat is masked to its bit count after the format select
   * - at ``ACC_WIDTH`` 384 and 512 the formatter took beats slower than the burst rate (buffers run,
       92 to 208 low cycles against 6)
     - ``vid_ready`` reserved a whole further beat and counted no word leaving
     - a beat is taken when it can be placed in the next cycle, counting this cycle's drain and a sure
       drain, and the whole-beat margin applies only while the line buffer is full
   * - the Gray code of the short-line count changed two bits in one pix_clk cycle, and a pix reset
       cleared all three counts at once (tests/error_counts)
     - the count can rise by two in a cycle and was Gray-coded in one step
     - the crossing registers step one count a cycle, and the apb side takes a count only when two
       successive samples agree

A first mend of the last fault held the crossing registers through a pix reset and cleared them while
a flag masked ERRORS. The review of the changed plan (design review, release 3.0, V1) showed a pix
reset of one or two pix_clk edges that the apb side does not sample, and tests/error_counts then failed
4 of 10 seeds with one-edge resets; the agreement of two samples replaced it (a5dceee) and passes at
any reset length. The review's other findings were answered in the documents.

The bench and sign-off
----------------------

The locked bench top passes its ``ACC_WIDTH`` parameter to the design. Sign-off's design check refuses
that (bench/parameters), and the checks that build the bench against a netlist fail to build it
(Verilator: parameter not found), since a netlist has no parameters::

    OPEN  design       13 of 14 items passed, 107 s
            fail bench/parameters: 1 overrides of the design's parameters: tb/frltx_tb.sv:64 frltx #
    OPEN  mutants      0 of 1 items passed, 94 s
            error run: the bench does not build: %Error-PINNOTFOUND: tb/frltx_tb.sv:64:12: Parameter not found: 'ACC_WIDTH'

So mutants, gatesim, power, ir and the power goal are judged on nothing. They stand in tb/pending
(the locked bench has a pending list of its own, and sign-off takes one list, so signoff/pending moved
there). ``make signoff_standin`` copies the bench with that one line changed to instantiate the design
at its own width and runs bench, size, placement, gatesim, mutants, power, ir and goals on it. Each
of these checks passes every item but the pending row that the copy empties.

Run 14
------

A fresh clone of e77e3ab, with an empty build folder, was rebuilt by ``make signoff`` on eight threads
pinned to eight cores. Release 1.1's layout came out to its digest, and release 3.0's DEF is the same
as the working checkout's (5969d109...)::

    release 1.1: layout rebuilt to its digest
    flow: route done in 50 s
    signoff: layout digest 5969d10929c8edd5f2e45d1760a74a87d0faad042994d7a093588c6ad1fa929f  build/flow/11_final.def
    PASS  frozen       3 of 3 items passed, 90 s
    PASS  slack        66 of 66 items passed, 92 s
    PASS  crossings    14 of 14 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 162 s
    PASS  drc          3 of 3 items passed, 320 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN frltx (not signed off): 24 passed; open: design, mutants, gatesim, power, ir, goals
    standin: PASS, every item passed but the pending rows that the bench copy empties
    power_split: total                    46.206 mW

The own scripts that followed gave::

    views test: 5 checks FAILED
    29 passed, 5 failed
    measure: PASS
    occ: PASS
    latency: PASS
    xcheck: PASS in 0 s
    read_enable: PASS
    error_counts: PASS
    formatter: PASS
    widths: PASS
    scan: PASS in 71 s
    macro_clocks: PASS in 50 s
    xcheck: PASS in 2 s
    occ_sdf: PASS in 26 s
    frame: PASS

The measurement test and the floorplan check on bad layouts passed (17 and 3 of their own cases), so
``make signoff`` ended with an error only from the views' test, whose five failing runs are the nine
port-model sides of ``views_port_models``. Every other view check passed, among them the sign-off
slacks of all three modes at SS and FF (largest difference 3.06 ps, setup capture FF), the five new
spoiled models of the shift and capture modes, and the netlist's equivalence.

CI (``.ci/run`` on a clean clone of f1a881e with an empty HOME) passed its seven steps in 454 s, the
mutation check on the bench copy among them (``make signoff_standin_mutants``, 79 s).

Release 2.1 against release 3.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 13)
     - release 3.0 (run 14)
   * - worst setup, func and capture / shift, SS
     - +107.2 / +433.4 ps
     - +105.9 / +483.9 ps
   * - worst hold, FF
     - +15.9 ps (shift), +21.9 ps (func and capture)
     - +20.5 ps, every mode
   * - power in the workload / IR drop
     - 46.1 mW / 0.58%
     - 46.2 mW / 0.58% (stand-in run)
   * - insertion delay frl_clk / pix_clk, SS
     - 190.2 / 217.6 ps
     - 191.1 / 214.3 ps
   * - skew frl_clk / pix_clk, SS
     - 22.9 / 39.3 ps
     - 25.2 / 49.6 ps
   * - synthesised cells / placed standard cells
     - 17,989 / 24,365
     - 18,014 / 24,631
   * - utilisation / SLVT share
     - 52.5% / 2.8%
     - 53.0% / 1.0%
   * - vid_ready low in the burst block at ``ACC_WIDTH`` 384, 12-bit 4:4:4
     - 208 cycles
     - 6 cycles
   * - timing models / sides outside tolerance
     - func only / 8
     - func, shift and capture / 9

Not checked or open
-------------------

- The sign-off of record is OPEN, not PASS, and ``--release`` cannot pass while the locked bench passes a
  parameter to the design. The stand-in run's figures rest on a copy of the bench.
- The port models miss flat timing at nine sides, pessimistic, by up to 1.05 ps (``views_port_models``).
- The formatter's sure-drain prediction and fit check changed no result in any run: tests/formatter, 30
  seeds at three widths and a bounded formal check of 18 to 36 cycles at 384 found no state where they
  bind, and mutants of them survive. Their need rests on reasoning.
- tests/error_counts models a late capture within 1 ns of an edge, not a wider skew between bits, and
  its windows rest on the bench's model of the crossing registers.
- A fast clock stopped without its reset holds configuration writes; an apb reset during a copy and a
  pixel ``WIDTH`` above 16,380 stay as in release 2.1 (design review, release 3.0, V5 and V8).
