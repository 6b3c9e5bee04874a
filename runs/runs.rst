Runs
====

One row per run that reached a stage. Timing is at SS with 5% derate and
30 ps setup uncertainty, ideal clocks before the clock tree. Areas are
standard cells without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - sizing-1
     - 23198a9
     - synthesis, stash depth 11 to 32
     - --
     - --
     - --
     - --
     - --
     - --
     - sizing-1.rst
   * - place-1
     - 23198a9
     - global placement, stash depth 16
     - -594
     - -529,650
     - not run
     - not run
     - not run
     - 8,935
     - place-1.rst
