Runs
====

Each row is one run of the flow that decided something. Slack is the worst at the slow corner with 5% OCV
and the specification's uncertainty: from the router's timer at placement for runs 1 and 2, and from
sign-off's own extraction in all three modes for runs 3 to 15. Area is the standard-cell area without
macros.

The picture layout.png is drawn by ``scripts/layout_picture`` from the routed DEF of release 3.1 (run
15). It shows the register files, the pins by interface and the registers coloured by clock, with each
macro clock gate and each spare group framed, without the supply mesh and the signal wires.
signoff.csv is written by the sign-off command's ``--record``.

The RTL was frozen at commit a1e158f, after the first full pass. A later change to the RTL needs a reason
from a sign-off report, a review or a failing test. ECO 1 (runs 8 and 9) patched the register clock
multiplexer on release 1.0's layout. Release 2.0 (runs 10 and 11) lifts the freeze on the grounds of
release 1.1's power report, gates the macro clock pins, folds ECO 1 into the RTL, and is laid out anew
from synthesis in release 1.1's outline and pins. Release 2.1 (run 12) lifts it for the packet buffer's
read enable alone, on the grounds of release 2.0's power report, and builds that change as ECO 2 on
release 2.0's layout from two spare cells. Run 13 rebuilds it in the ECO form, with rtl/ back at
release 2.0's RTL and the change as a patch in eco/, and takes the views' SPEF from the OpenROAD
extractor. Release 3.0 (run 14) lifts the freeze for the mends of five faults that failed tests, and
is laid out anew from synthesis in release 1.1's outline and pins with the read enable in the RTL. Release 3.1
(run 15) lifts it for the error counts' crossing, whose agreement check held ERRORS through a stream of
errors (a failing test), and is laid out anew in the same way.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS frl / pix / apb (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
     - record
   * - 1
     - 6c3f66c with ``ACC_WIDTH`` 512
     - placement, tree trial
     - +87.9 / +205.8 / +1,362
     - 0
     - -234 after the tree, not repaired
     - not routed
     - not routed
     - 16,892 synthesised, 2,747 um2 at 27.3%
     - `First placement <01-first-placement.rst>`_
   * - 2
     - 55c0eac
     - placement, tree trial
     - +90.4 / +135.3 / +1,334
     - 0
     - not repaired
     - not routed
     - not routed
     - 17,952 synthesised, 23,251 placed instances, 49.5%
     - `Outline from the netlist <02-outline-from-netlist.rst>`_
   * - 3
     - 74cac26
     - routed, GDS, whole sign-off
     - +166, worst of all clocks
     - 0
     - -12.6 (shift removal)
     - 0
     - 698 router violations
     - 21,563 cells, 50.7%
     - `First full pass <03-first-full-pass.rst>`_
   * - 4
     - e9daf1b
     - routed, GDS, whole sign-off
     - +87, worst of all clocks
     - 0
     - -4.6 (shift, FF)
     - 0
     - 0
     - about 51.6%
     - `Macro pin tracks, port buffers and hold margin <04-macro-pin-tracks.rst>`_
   * - 5
     - 25c4387
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +99.1, worst of all clocks
     - 0
     - +9.9 (shift, FF)
     - 0
     - 0
     - 24,804 cells, 3,098 um2, 52.4%
     - `Sign-off <05-sign-off.rst>`_
   * - 6
     - 8513390, fresh clone
     - synthesis to GDS, whole sign-off and own scripts, SIGNOFF PASS
     - +99.1, worst of all clocks
     - 0
     - +9.9 (shift, FF)
     - 0
     - 0
     - 24,804 cells, 3,098 um2, 52.4%
     - `Clean checkout <06-clean-checkout.rst>`_
   * - 7
     - d8ad515, fresh clone, release 1.0
     - synthesis to GDS, whole sign-off with the release bars, own scripts, SIGNOFF PASS
     - +99.1, worst of all clocks
     - 0
     - +9.9 (shift, FF)
     - 0
     - 0
     - 24,804 cells, 3,098 um2, 52.4%
     - `Release 1.0 <07-release.rst>`_
   * - 8
     - 9af3af8, ECO 1 on run 7's database
     - ECO stage, GDS, whole sign-off of the ECO with release 1.0 frozen, SIGNOFF PASS with --record
     - +99.1, worst of all clocks
     - 0
     - +10.3 (shift, FF)
     - 0
     - 0
     - 24,804 cells, 3,097 um2, 52.4%
     - `ECO 1 <08-eco-1.rst>`_
   * - 9
     - 9af3af8, fresh clone, release 1.1
     - synthesis to GDS (release 1.0), ECO, sign-off of both, own scripts, SIGNOFF PASS with the release bars
     - +99.1, worst of all clocks
     - 0
     - +10.3 (shift, FF)
     - 0
     - 0
     - 24,804 cells, 3,097 um2, 52.4%
     - `Release 1.1 <09-release-1.1.rst>`_
   * - 10
     - 46a5903, release 2.0's first layout
     - synthesis to GDS, whole sign-off, own scripts
     - +106.3, worst of all clocks
     - 0
     - +20.3 (FF)
     - 0
     - 0
     - 3,115 um2 of cells, 51.1 mW
     - `First layout of release 2.0 <10-release-2.0-first-layout.rst>`_
   * - 11
     - 1314946, fresh clone, release 2.0
     - release 1.1's layout from its commit, release 2.0 from synthesis to GDS, sign-off, own scripts, SIGNOFF PASS with the release bars
     - +116.0, worst of all clocks
     - 0
     - +16.3 (shift, FF)
     - 0
     - 0
     - 24,365 cells, 52.5%, 51.1 mW
     - `Release 2.0 <11-release-2.0.rst>`_
   * - 12
     - f045048, fresh clone, release 2.1
     - release 2.0's layout from its commit, ECO 2 on it, sign-off, own scripts, SIGNOFF PASS with the release bars
     - +107.2, worst of all clocks
     - 0
     - +15.9 (shift, FF)
     - 0
     - 0
     - 24,365 cells, 52.5%, 46.1 mW, 10 nets rerouted
     - `Release 2.1 <12-release-2.1.rst>`_
   * - 13
     - 5a203e1, fresh clone, release 2.1 in the ECO form
     - release 2.0's layout from this checkout to its digest, ECO 2 on it, sign-off, own scripts, correlation of the views, SIGNOFF PASS with the release bars
     - +107.2, worst of all clocks
     - 0
     - +15.9 (shift, FF)
     - 0
     - 0
     - 24,365 cells, 52.5%, 46.1 mW, 10 nets rerouted
     - `Release 2.1 in the ECO form <13-eco-form.rst>`_
   * - 14
     - e77e3ab, fresh clone, release 3.0
     - release 1.1's layout from its commit, release 3.0 from synthesis to GDS, sign-off (OPEN: the locked bench's parameter override), stand-in run, own scripts
     - +105.9 / +134.4 / +1,235
     - 0
     - +20.5 (FF, every mode)
     - 0
     - 0
     - 24,631 cells, 53.0%, 46.2 mW (stand-in)
     - `Release 3.0 <14-release-3.0.rst>`_
   * - 15
     - 2f8cc24, fresh clone, release 3.1
     - release 1.1's layout from its commit, release 3.1 from synthesis to GDS, sign-off, release bars, own scripts
     - +181.1 / +128.5 / +1,335
     - 0
     - +15.8 (FF, every mode)
     - 0
     - 0
     - 24,786 cells, 52.9%, 46.2 mW
     - `Release 3.1 <15-release-3.1.rst>`_
