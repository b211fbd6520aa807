Runs
====

Each row is one run of the flow that decided something. Slack is the worst at the slow corner with 5% OCV
and the specification's uncertainty, from the router's timer at the stage reached, before sign-off's own
extraction. Area is the standard-cell area without macros.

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
