Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Setup slack is at SS with 5% OCV derates and the 30 ps setup
uncertainty. Up to placement the clocks are ideal and hold is at SS. From the
clock tree on the clocks are propagated, and hold is the worse of SS and FF
with the 8 ps hold uncertainty. Overflow is that of global routing, and DRC
counts the detailed router's remaining violations.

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
   * - E3
     - engine
     - clock tree
     - +8.4
     - 0
     - +5.0
     - not run
     - not run
     - 7,773
     - 
   * - E3
     - engine
     - global route
     - +6.1
     - 0
     - +5.0
     - 0
     - not run
     - 7,787
     - 
   * - E3
     - engine
     - detailed route, fill, extraction
     - +37.1
     - 0
     - +1.0
     - 0
     - 0
     - 7,787
     - 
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

Run E3 started from the engine placed with the four-chain scan ports and
took it through the clock tree, global and detailed routing, fill and
extraction (``make finish-engine`` stages, logs in the build folder's
``logs/``). Its last row is timed on OpenRCX parasitics of the routed engine,
read once for each corner. Cell area leaves out taps and fill.
