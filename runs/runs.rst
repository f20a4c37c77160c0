Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at SS with 5% OCV derates and the 30 ps setup
uncertainty, with ideal clocks (no tree has been built yet). Overflow and DRC
need global and detailed routing, which have not been run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - E0
     - engine
     - placement
     - +7.8
     - 0
     - -0.4
     - not run
     - not run
     - 8,343
     - first_placement.rst
   * - E1
     - engine
     - placement
     - +45.3
     - 0
     - -0.9
     - not run
     - not run
     - 7,293
     - first_placement.rst
   * - T1
     - top
     - placement
     - +3.3
     - 0
     - -0.3
     - not run
     - not run
     - 3,531 (own logic)
     - first_placement.rst
   * - S1
     - both
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
