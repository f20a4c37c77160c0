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
   * - T0
     - top
     - placement
     - +3.3
     - 0
     - -0.3
     - not run
     - not run
     - 3,531 (own logic)
     - first_placement.rst
   * - T1
     - top
     - placement
     - -124.4
     - -124.4
     - +19.3
     - not run
     - not run
     - 3,585 (own logic)
     - first_placement.rst
   * - T2
     - top
     - placement
     - -6.0
     - -6.0
     - +20.0
     - not run
     - not run
     - 3,592 (own logic)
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

Runs E1 and T2 used the RTL and scripts of the commit that adds this table,
except the three reset values of the register file, which the placement does
not depend on. S1 is the test command's run at the same commit.
