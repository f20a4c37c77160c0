Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Setup slack is at SS with 5% OCV derates and the 30 ps setup
uncertainty. Up to placement the clocks are ideal and hold is at SS. From the
clock tree on the clocks are propagated, and hold is the worse of SS and FF
with the 8 ps hold uncertainty, or the FF figure where the record gives no
other. Overflow is that of global routing, and DRC counts the detailed
router's remaining violations.

From run E4 on, each run has one row with the figures of the last stage that
its record states, and "not stated" marks a figure that the record does not
give. Where that stage is a whole sign-off run, the figures are the
command's in function mode, with the shift mode's hold in parentheses where
it is worse. A figure marked (flow) comes from the flow's own timing. Where
detailed routing was stopped, the timing is that of global routing and DRC
is the count after the last iteration. Trials and variants are named after
the run that they belong to.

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
   * - E2
     - engine
     - clock tree
     - +8.4
     - 0
     - +5.0
     - not run
     - not run
     - 7,773
     - 
   * - E2
     - engine
     - global route
     - +6.1
     - 0
     - +5.0
     - 0
     - not run
     - 7,787
     - 
   * - E2
     - engine
     - detailed route, fill, extraction
     - +37.1
     - 0
     - +1.0
     - 0
     - 0
     - 7,787
     - 
   * - E3
     - engine
     - clock tree
     - +41.9
     - 0
     - +4.9
     - not run
     - not run
     - 5,087
     - 
   * - E3
     - engine
     - global route
     - +19.6
     - 0
     - +4.9
     - 0
     - not run
     - 5,095
     - 
   * - E3
     - engine
     - detailed route, fill, extraction
     - +41.9
     - 0
     - +1.1
     - 0
     - 0
     - 5,095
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
   * - E4
     - engine
     - placement
     - +38.0
     - 0
     - +11.7
     - not run
     - not run
     - 5,342
     - runs.rst
   * - E4
     - engine
     - clock tree
     - +25.9
     - 0
     - +4.6
     - not run
     - not run
     - 5,600
     - runs.rst
   * - E4
     - engine
     - global route
     - +5.8
     - 0
     - +5.0
     - 0
     - not run
     - 5,611
     - runs.rst
   * - E4
     - engine
     - detailed route, ECO, fill, extraction
     - +24.4
     - 0
     - +0.7
     - 0
     - 0
     - 5,617
     - runs.rst
   * - E5
     - engine
     - whole sign-off, PASS
     - +24.4
     - not stated
     - +4.9
     - not stated
     - not stated
     - not stated
     - runs.rst
   * - T4
     - top
     - clock tree
     - -9.5
     - not stated
     - -30.3
     - not run
     - not run
     - 33,389 cells
     - runs.rst
   * - T4
     - top
     - global route
     - -16.1
     - -74
     - -192.7
     - 0
     - not run
     - 33,770 cells
     - runs.rst
   * - T4
     - top
     - detailed route, extraction
     - +8.1
     - 0
     - -206.1
     - 0
     - 0
     - not stated
     - runs.rst
   * - T5
     - top
     - global route
     - not stated
     - not stated
     - -166.8
     - not stated
     - not stated
     - not stated
     - runs.rst
   * - E6
     - engine
     - whole sign-off, PASS
     - +24.4 (flow)
     - not stated
     - +5.0 (flow)
     - not stated
     - not stated
     - not stated
     - runs.rst
   * - T6
     - top
     - global route
     - -136.0
     - not stated
     - -96.7
     - not stated
     - not run
     - not stated
     - runs.rst
   * - T4 clock-first trial
     - top
     - detailed route, extraction
     - not stated
     - not stated
     - -50.6
     - 0
     - 0
     - not stated
     - runs.rst
   * - T7
     - top
     - whole sign-off, FAIL
     - -9.5
     - not stated
     - -5.1 (shift -270)
     - 0
     - 0
     - not stated
     - runs.rst
   * - T7 wider ECO (``scan_en``)
     - top
     - ECO round 1, stopped by DRT-1231
     - not stated
     - not stated
     - not stated
     - not stated
     - not stated
     - not stated
     - runs.rst
   * - T7 wider ECO (``scan_en``, ``scan_mode``)
     - top
     - ECO, finish, sign-off
     - +6.3 (flow)
     - not stated
     - +0.4 (flow)
     - not stated
     - not stated
     - not stated
     - runs.rst
   * - T8
     - top
     - detailed route, stopped after 46 iterations
     - -28.3
     - not stated
     - -30.4
     - 0
     - 23
     - not stated
     - runs.rst
   * - E7
     - engine
     - whole sign-off, PASS
     - +24.4
     - not stated
     - +4.9
     - not stated
     - not stated
     - not stated
     - runs.rst
   * - T9
     - top
     - detailed route, stopped after iteration 8
     - -28.4
     - not stated
     - -19.0
     - 0
     - 79
     - not stated
     - runs.rst
   * - T9 grid trial (placed engine views)
     - top
     - detailed route, stopped after its tenth iteration
     - not stated
     - not stated
     - not stated
     - 0
     - 216
     - not stated
     - runs.rst
   * - T9 edge-stack variant
     - top
     - detailed route, stopped after iteration 6
     - not stated
     - not stated
     - not stated
     - not stated
     - 81
     - not stated
     - runs.rst
   * - T10
     - top
     - whole sign-off without the ECO, OPEN
     - -23.5
     - not stated
     - -16.1 (shift -138)
     - 0
     - 125
     - not stated
     - runs.rst
   * - T10 with its ECO
     - top
     - whole sign-off after the ECO, OPEN
     - -9.2
     - not stated
     - met (shift -139)
     - 0
     - 105
     - 4,874.5 (flow)
     - runs.rst
   * - T10 variant, input memories 22 um apart
     - top
     - detailed route, stopped after iteration 6
     - -87.6
     - not stated
     - -8.0
     - 0
     - 388
     - not stated
     - runs.rst
   * - T10 variant, memories off the engines' pins
     - top
     - detailed route, stopped after iteration 3
     - not stated
     - not stated
     - not stated
     - not stated
     - 449
     - not stated
     - runs.rst

Runs E1 and T2 used the RTL and scripts of the commit that adds this table,
except the three reset values of the register file, which the placement does
not depend on. S1 is the test command's run at the same commit.

Runs E2 and E3 took the engine from its placement through the clock tree,
global and detailed routing, fill and extraction (the ``make finish-engine``
stages before the ECO stage existed, logs in the build folder's ``logs/``).
E2 is at the block length of 128 and E3 at the length of 64 that the design
now uses. Both were placed before scan insertion, with the four-chain scan
ports declared in the RTL. The last row of each is timed on OpenRCX
parasitics of the routed engine, read once for each corner. Cell area leaves
out taps and fill.

On E3's final database the sign-off command, run with ``--only`` placement,
macros, grid, routing, antenna, drc, lvs, slack, corners, clocks and
electrical, passed every check (macros and antenna have nothing to judge) and
gave the same slack as the last row: setup +41.9 ps at SS and hold +1.1 ps at
FF, in both modes. It measured a mean clock arrival of 170 ps at SS and
114 ps at FF, 20 ps of skew, a clock slew of 24 ps, no router violation and
no DRC marker outside the rules that stock blocks break. On E2 every item of
the same checks passed, and each check failed only on its row in the pending
list, which has since been removed.

Run E4 is the engine of the clean build at 112f1e4 (``make gds-engine`` in
``build/``, block length 64, scan inserted): 34,458 placed instances, clock
tree 151 to 206 ps at SS and 96 to 137 ps at FF from the ``clk`` pin (flow's
own measure), no overflow, no router violation. Its ECO stage, one round on
the extracted routed database, found hold at -4.7 ps at FF on scan inputs and
repaired 321 nets; the finished engine read +24.4 ps setup and +0.7 ps hold.
The whole sign-off run on it (``signoff run signoff/rxdsp_engine.toml -j 8
--record``, ``build/signoff/rxdsp_engine``) passed 26 checks and failed one:
hold at FF, -0.28 ps on one port path (``coef_data[50]`` to
``coef_q[50]_reg/D``), in both modes. Its figures: setup slack +24.4 ps,
clock latency 171 ps and skew 23 ps (the command's measures), static drop
0.10%, power 18.8 mW on the workload, no DRC marker outside the rules that
stock blocks break, utilization 64.7%. The ECO stage now runs a second round
on the first round's extracted wires.

Run E5 is E4's database taken again from detailed routing through the
two-round ECO stage (``make gds-engine`` at 83a9ed5): the first round
repaired 321 nets as in E4, the second, on the first round's extracted
wires, 64 more. The finished engine reads +24.4 ps setup and +5.0 ps hold at
FF. The whole sign-off run on it (``signoff run signoff/rxdsp_engine.toml -j
10 --record``, ``build/signoff/rxdsp_engine``) gives SIGNOFF PASS: 27 checks
pass and frozen, macros, antenna, rebuilt, levels, faults and record have
nothing to judge. Setup slack +24.4 ps, hold +4.9 ps, 34,464 placed
instances, static drop 0.10%, 18.8 mW on the workload, clock latency 171 ps
and skew 23 ps, mutants 93.3% and 85% in control, line and branch coverage
100%.

Run T4 is the top at a block length of 64 with scan, in a scratch build
(``/var/cache/tarqeq-build/toproute``) on the views of the routed engine of
run E3, with the scripts of this state as they were then: no non-default
rule on clock nets, M6 and M7 adjusted by 0.1, hold repair left to the ECO.
Setup is timed at SS and hold at FF, each in a session of its own. Global
routing ended with no overflow after 21 extra iterations (6.8 minutes;
19.9 minutes before the non-default rules were dropped). Detailed routing
ended with no violation. Hold at FF fell from -30 ps at the tree to -206 ps
after routing, because the router detours the trunk and the upper tree
around the spine's crowded M6: the net after the second spine repeater
carries 60 fF against 20 fF at the tree. The ECO, fill and GDS were not run.
At the tree, the arrival check (placement estimates) read a gate spread of
1.4 ps, 589 ps of ``clk_core`` insertion, 89 ps of skew and 571 ps of
``clk_cfg`` insertion at SS.

Run T5 tried the first fix for T4's detours, in a scratch build
(``/var/cache/tarqeq-build/trunk2``, from T4's placed top): the trunk's
east-west runs and the upper tree's legs went over the middle of the south
engine row, where M6 is free, with their repeaters in the channels, and
dropped to the spine at the tree centre and at each column. The trunk's nets
then carried 14 to 21 fF after global routing (T4: 60 fF on one leg), and the
regional gates still arrived within 2.4 ps of each other. Hold at FF after
global routing (FF-only session, global-route parasitics) stayed at
-166.8 ps, now at the ``cfg_phase`` and ``fec_data`` ports and on scan and
data inputs of the top's own registers: the top's register tree, which has
to stay in the spine, spread by more than 100 ps. The trunk change alone does
not close the top, and it is not kept: the trunk stays on the plan's route.

Run E6 rebuilt the engine from the clock tree on at 078a314, after the
corners' Liberty moved into one procedure; every stage gave E5's figures
(setup +24.4 ps, hold +5.0 ps at FF after the ECO's two rounds, which
repaired 321 and 64 nets). The whole sign-off run on it (``signoff run
signoff/rxdsp_engine.toml -j 10``, ``build/signoff/rxdsp_engine``) gives
SIGNOFF PASS with 28 checks passed, the record among them: its figures lie
within 2% of ``runs/signoff.csv``, which E5 wrote.

Run T6 is the top of the clean build at 5f61c7d (``make gds-top`` in
``build/``, on the views of the routed engine of run E6), stopped after
global routing once the cause of its misses was known. The engine's views
now time its scan ports, which E3's did not, and the nets from the west scan
pins to the engines of the east column ran about 500 um: repair_design left
one such net unbuffered (411 ps of wire, 1,239 ps of slew at SS), since the
engine's pins carry no slew limit. After repair at global route, setup at SS
was -136.0 ps, all of it on scan ports in functional mode, and hold at FF
-96.7 ps on global-route estimates, with the clock nets detoured as in T4.

The clock-first trial, in a scratch build on T4's tree
(``/var/cache/tarqeq-build/diag2``), routed the 1,031 clock nets alone,
globally and in detail (3.6 minutes, no violation), then routed every other
net around them: global routing ended with no overflow (6.8 minutes), and
detailed routing with no violation (19 minutes). On OpenRCX parasitics of
the result, each corner in a session of its own, without any repair after
the tree:

.. list-table::
   :header-rows: 1

   * - Corner
     - regional gates
     - engines' flops
     - top registers and memories
     - ``clk_cfg`` registers
     - skew, all ``clk_core`` sinks
     - hold WNS
   * - SS
     - 350.0 to 351.8 ps
     - 514.2 to 550.7 ps
     - 516.0 to 583.5 ps
     - 556.2 to 579.2 ps
     - 69 ps
     - -18.4 ps
   * - FF
     - 226.1 to 227.2 ps
     - 336.0 to 362.7 ps
     - 327.8 to 378.3 ps
     - 333.2 to 347.6 ps
     - 51 ps
     - -50.6 ps

T4's routed database, timed the same way at FF, read gates at 379 to 451 ps
and top registers at 450 to 643 ps. Every trunk net came out within a few
microns of its straight run (105 um for each spine segment, against 349 um
in T4). The clock tree stage now ends with this routing of the clock nets
(``flow/clock_route_rxdsp.tcl``).

Run T7 is the top of the clean build in ``build/``, from the clock tree on,
with the scripts of 663888c (clock nets routed first, nets over 150 um
buffered), the ECO of 86d488e and the finish of cdd7864, on the views of
run E6 (``make gds-top``). Each figure below comes from the stage's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
     - Notes
   * - clock tree (placement estimates)
     - -55.6 ps
     - -80.3 ps
     - 33,418
     - 826 clock nets then routed alone: no violation
   * - global route
     - -42.9 ps
     - -56.5 ps
     - 33,880
     - no overflow after 30 extra iterations (14.1 minutes); the clock nets,
       already routed, have no global-route estimate here
   * - detailed route, extracted
     - -6.9 ps
     - -76.5 ps
     - 
     - no violation (about 45 minutes, 74 stubborn markers cleared late)
   * - ECO round 1
     - 
     - 
     - 
     - 13 hold buffers (307 endpoints), setup repaired; 1,060 nets rerouted,
       no violation. The first attempt, without the top's ECO wrapper,
       rerouted 2,110 nets and stopped with GRT-0116
   * - ECO round 2
     - +7.3 ps
     - -20.2 ps
     - 
     - 13 more hold buffers, 38 nets rerouted, no violation
   * - finish, extracted
     - +7.4 ps
     - +3.3 ps
     - 34,431
     - utilization of the free rows 27.4%, SLVT 2.5%

The arrival check on the final database with its extracted parasitics
(``make clock-arrival-top``) reads, at SS and FF: regional gates within
11.4 and 8.7 ps, ``clk_core`` insertion 547.2 and 361.2 ps, skew over the
engines' flops, the top's registers and memories 77.2 and 60.3 ps, and
``clk_cfg`` insertion 493.9 and 301.7 ps; every target passes. The trunk's
13 nets hold 806 um of wire, 98% of it on M6 and M7 (``make check-layout``).

The whole sign-off run on T7 (``signoff run signoff/rxdsp.toml -j 8
--record``, ``build/signoff/rxdsp``) gives SIGNOFF FAIL: 21 checks pass,
among them lvs, equiv, rtl, structure, routing, size, placement, grid,
macros, corners, parasitics, sdc, constrained, exceptions, power, bench,
coverage, levels and goals; mutants stays open on its pending row; gatesim,
crossings, ir, drc, slack, clocks and electrical fail. Its figures went into
``runs/signoff.csv``. The crossings failed only because the configuration
listed no scheme; with the eight entries now in ``signoff/rxdsp.toml`` the
check passes (``signoff run signoff/rxdsp.toml --only crossings``, out
``build/so_top_cross``). Each other failure is described in
``signoff/pending``. Main figures: setup slack at SS -9.5 ps in function
mode, hold -5.1 ps at FF in function mode and -270 ps at SS in shift mode,
233 mW on the workload (each engine counted at its own 18.8 mW), static drop
5.24% (VSS), 34,431 placed instances, 318 mm of signal wire, no router
violation.

Flat timing on T7's final netlists and the sign-off parasitics of both levels
(``make flat-timing``) reads, in function mode, setup -51.0 ps at SS on four
scan inputs into the east engines' first flops and hold -6.4 ps at FF on the
``cfg_phase`` port; in shift mode hold -270.1 ps at SS and -192.7 ps at FF.
The SLVT share over the top and the eight engine copies is 1.86% (``make
vt-share``). The top's flush check passes on the final netlist (``make
scan-flush-top``).

After the whole run, two checks that failed in it pass on T7 with changes to
the top's configuration alone. The crossings pass with eight ``[[crossing]]``
entries (``--only crossings``, out ``build/so_top_cross``). Gate-level
simulation failed on the tests ``sleep`` and ``axi_coef`` on both netlists:
the ``clk_cfg`` divider is a flip-flop on ``clk_core``, and with no delay on
any flip-flop its ``clk_cfg`` edge and the new outputs of the ``clk_core``
registers come in the same instant, so the ``clk_cfg`` registers took the new
values. With every flip-flop's output 20 ps after its edge and the divider's
after 1 ps (``[sim] delay_ps``), all twelve tests pass on both netlists
(``--only gatesim``, out ``build/so_top_gatesim``). In scratch runs, 20 ps on
every flip-flop with the divider included failed as before, and the divider
alone at 1 ps let ``axi_coef`` pass on the synthesized netlist.

The idle-power check (the runs of ``make idle-power``: the command's power
check over the bench's sleep and load windows of the ``sleep`` and
``workload`` tests, then ``scripts/idle_power.py``) reads, on E6 and T7 with
the gate-level delays above: the top's own standard cells 4.41 mW asleep
against 19.23 mW at full load, each engine 0.11 mW against 25.12 mW, so
5.31 mW against 220.18 mW over both levels, 2.4% (limit 15%). The script
first stopped on the command's report, whose figures are objects holding
their value; it now reads both forms.

Two trials took T7's routed top through a wider ECO in a scratch build
(``/var/cache/tarqeq-build/t8``), with the top's ECO wrapper extended to
repair the scan-test nets before timing repair: ``repair_design`` with the
test ports free of their case analysis, and an input buffer on ``clk_scan``
beside its pin. With ``scan_en`` alone freed (and a hold margin 10 ps
higher, 181 hold buffers) the first round's detailed routing stopped with
DRT-1231 on two pins without an access point. With ``scan_en`` and
``scan_mode`` freed and the usual margin, the ECO repaired 25 nets with 40
buffers and 291 hold buffers, and the finished top read +6.3 ps of setup and
+0.4 ps of hold in the flow; in its sign-off run the SE-pin slew and the
scan-enable buffers' load were within their limits, but the ``clk_scan``
net from the new buffer to the ``clk_cfg`` and ``clk_adc`` muxes, which the
flow keeps untouched as a clock root, still reached 585 ps of slew, and the
slack misses stayed as in T7. Neither trial is landed.

Run T8 is the top of a clean build in ``build/`` at 737a7b4, on the engine
rebuilt from a clean checkout (every engine stage repeated run E6), with four
changes for T7's sign-off misses:

- Synthesis keeps the ``cfg_phase`` port register apart from the ``clk_cfg``
  divider (both registers carry a keep attribute), so the port's register
  sits on the top's tree instead of at the trunk's centre.
- The M8 straps are 0.6 um wide every 5.4 um (1.6 um every 10.8 um before).
  On the top's grid database no M6 pad of the M5-to-M8 via stacks is wider
  than 0.51 um (an odb count of every via pad on M6 and M7), against 640 nm
  allowed by M6.W.2.
- The clock tree stage repairs slew, capacitance and long wires with
  ``scan_en`` and ``scan_mode`` free of their case analysis, and the
  ``clk_scan`` inputs of the root muxes are no longer held untouched.
- The shift constraints give the resets and the crossings from the
  ``clk_cfg`` and ``clk_adc`` trees into ``clk_core`` registers the exceptions
  of function mode (see ``runs/own_checks.rst`` for the proof check).

The SDC changes of 17e4d01 and 3c9e272 came after the top's floorplan. No
layout stage reads the shift constraints, so the database is the one those
commits build, but the stage stamps of ``build/`` record the earlier file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
     - Notes
   * - clock tree (placement estimates)
     - -51.3 ps
     - +6.3 ps (both corners, after repair)
     - 33,989
     - 348 buffers in 159 nets from the repair with the test ports free,
       4,844 hold buffers; the port ``clk_scan`` already drove a single
       buffer there, so the stage added none of its own
   * - global route
     - -28.3 ps
     - -30.4 ps
     - 34,326
     - no overflow
   * - detailed route
     -
     -
     -
     - not converging: 25 violations after 40 iterations, 23 after 46
       (2 h 50 min), every one on M6 in the spine between y = 121 and
       136 um (metal spacing and shorts). Stopped unfinished at the end of
       the session.

T8's placed top, with the denser M8 straps over the whole die, is in
``runs/rxdsp_placed_T8.png`` (drawn by ``flow/image.py`` from its placed
DEF). No routed picture exists, since routing did not finish.

The cause read from the report is the new M8 pitch: twice as many M8 straps
cross the spine, and each crossing of a memory M5 strap or a core M5 strap
puts an M5-to-M8 via stack, with its M6 pad, on M6, which is the only
horizontal layer that the spine's buses and upper clock nets can take over
the memories. T7, with half the stacks, routed with no violation. The next
grid keeps the narrow M8 straps where they meet M6.W.2 but leaves the spine's
M6 free, for instance M8 straps at the old pitch over the spine and denser
ones over the engines, and it must be judged at global route with the M6
use over the spine in view, since the global router does not see the pads.

On T8's clock tree database the shift-crossings check first failed: the
exception's endpoints came from ``all_registers -clock clk_scan``, which also
returns the registers of the generated clocks ``scan_cfg`` and ``scan_adc``,
so the exception covered 1,231 scan inputs of the clk_cfg and clk_adc
chains. With those registers taken out (3c9e272) the check passes: 515
endpoints, of which 204 memory inputs, 178 scan flops' data inputs, 128
engine data inputs and 5 flops outside the chains. An earlier form had also
cut hold on 37 AXI outputs, which the early ``constrained`` check of
continuous integration failed (port_hold).

A grid study in a scratch build (``/var/cache/tarqeq-build/pdn``, not
landed) estimated the drop with OpenROAD's ``analyze_power_grid`` on the
top's grid database, with the feed points of ``signoff/rxdsp.sources.toml``
and set currents (19 mW an engine, 3 mW a memory, 20 mW over the top's
cells). On T7's grid it found sign-off's worst spots, the spine memories,
but read only 1.70% (VDD) and 2.08% (VSS), 45% and 40% of sign-off's
figures, so it ranks grids and does not predict sign-off. Limiting the via
stacks' rows (``add_pdn_connect -max_rows``) met M6.W.2 but raised the drop
(3.24% on VSS with 5 rows). M8 straps of 0.6 um every 3.2 um with M9 straps
of 1.8 um every 5.6 um and stacks of eight cut rows read 0.89% and 0.93%,
but their M6 pads cover about 37.5% of the M6 rows at each M5 strap column,
more than T8's grid, whose pads already blocked detailed routing in the
spine. The estimate needed three workarounds: the standard cells' Liberty
left out (the tool added its own cell power, about 100 mW, to the set
values), the tie cells' supply pins disconnected (a false sink of -1.29 V
at zero load), and a legalized placement (PSM-0039 otherwise).

Run E7 is the engine of a clean build on a new machine (``make gds-engine
abstract-engine THREADS=8``; the engine's inputs are as at c01120a). Every
stage repeated run E6: the ECO's rounds read hold at FF of -4.7 ps and
+0.7 ps, and the finished engine +24.4 ps of setup at SS and +5.0 ps of hold
at FF. Its views were written from the routed engine, one corner a session.
The whole sign-off run on it (``signoff run signoff/rxdsp_engine.toml -j 3``,
``build/signoff/rxdsp_engine``) gives SIGNOFF PASS: 28 checks pass, and
frozen, macros, antenna, rebuilt, levels and faults have nothing to judge.
Setup slack +24.4 ps, hold +4.9 ps, 18.78 mW on the workload, synthesized
cells 31,367.

Run T9 is the top of the clean build in ``build/`` at fe4572f, on the views
of run E7 (``make gds-top THREADS=8``), with a new power grid and two other
changes:

- M8 and M9 carry no signal, so they are wide: M8 straps of 1.6 um every
  5.4 um for each net and M9 straps of 3.2 um every 10.8 um (T8: 0.6 um and
  1.6 um). Spreading the spine's current through the upper straps was the
  main part of T7's drop, by a hand estimate of the meshes' sheet resistance
  (about 2.4 ohm a square for each net in T7, about 1.2 in T9); the drop
  itself is not yet measured.
- The M5 straps are 0.312 um wide (0.216 um over the memories), so that each
  stack from M5 to M8 holds three (two) columns of cuts, and every stack keeps
  at most five rows of cuts (``add_pdn_connect -max_rows``), so that its M6
  pad stays within M6.W.2 whatever the M8 strap's width. On T9's grid
  database no supply shape on M6 or M7 is wider than 0.282 um (an odb scan of
  every wire and via shape of both nets).
- In the spine, stacks stand only under every other M8 strap of each net:
  6 rows of M6 pads cross the spine, against 10 in T8 and 6 rows of 1.6 um
  pads in T7. The straps without stacks still join M9 and carry current
  along the spine. The script checks that it removed stacks (952 vias and
  pads on VDD, 1,000 on VSS).
- The clock tree stage gives the sinks of a leaf that lie more than 40 um
  from the leaf's driver a buffer of their own (10 leaf nets in T9), for
  T7's clock slew miss at ``u_collector.odd_cycle_reg/CLK``, whose leaf
  driver stood about 100 um away.
- The top's ECO aims 10 ps above zero for hold at FF (2 ps before), since
  sign-off read hold 8.4 ps below the flow's figure on T7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
     - Notes
   * - placement
     - -71.9 ps
     - +25.7 ps
     - 25,758
     -
   * - clock tree (placement estimates)
     - -50.1 ps
     - +6.3 ps (both corners, after repair)
     - 33,967
     - 348 buffers in 159 nets from the repair with the test ports free,
       4,887 hold buffers (4,190 endpoints, the worst
       ``u_clocking.cfg_phase_reg/SI`` at -258 ps), 859
       clock nets then routed alone with no violation
   * - global route
     - -28.4 ps
     - -19.0 ps
     - 34,284
     - no overflow after 12 extra iterations (4 minutes)

A trial of T9's grid in a scratch build (``/var/cache/tarqeq-scratch``, not
landed) ran the top to detailed routing on views of the placed engine, whose
hold figures are not those of the routed engine: the clock tree stage there
inserted 6,665 hold buffers. Global routing ended with no overflow after 10
extra iterations. Detailed routing went from 13,776 violations to 216 at the
tenth iteration and was then stopped; 181 of the 216 lay on M6, between
x = 100 and 130 um and y = 115 and 135 um, over the input memories, and 105
named the read-data nets of those memories. The four input memories face
east to the dealer, so the read bus of each crosses its eastern neighbours
on M6, the one horizontal layer over a memory. A variant that keeps stacks
over the input memories only under the M8 strap nearest each spine edge
(4 pad rows there, none between y = 122 and 140 um) was started beside T9
(``/var/cache/tarqeq-t10``) and stopped after its first iteration (12,755
violations), so that T9 routes on the whole machine.

T9's grid was judged for static drop before routing: the command's power
and drop checks on T9's global-route database (``signoff run
signoff/rxdsp.toml --only power,ir -D build=/var/cache/tarqeq-irchk``, out
``/var/cache/tarqeq-irchk-out``, with the database in place of the finished
top and no extracted wires) read 230.16 mW and a drop of 3.00% on VDD at
``input_memory[2]`` and 5.09% on VSS at coefficient memory 1, against 3.75%
and 5.24% on the routed T7. The wider M8 and M9 straps thus changed the
worst figure very little. The command's per-node files show why: each
memory's 3 mW enters its supply pin at one node, on the pin stripe nearest
the macro's centre (for coefficient memory 1, x = 200.896 um on the VSS
stripe at y = 133.632 um, 35.7 mV), and spreads from there through that
0.096 um M4 stripe and the nearest M4-to-M5 vias: the stripe carries
2.87 mA next to the node and the stripes above and below it less and less
(0.31 mA five stripes below the node, 0.11 mA five above). Standard cells next to that memory read at most
6.4 mV and the engines' supply pins at most 7.7 mV. The drop therefore sits
in the memories' own hook-up at the injection node, not in the M8 and M9
straps.

Since the drop sits beside each memory's injection node, the memories' M5
straps were changed and judged the same way, on T9's global-route database
with its grid rebuilt (``pdngen -ripup``, then the grid script; scratch
build ``/var/cache/tarqeq-irexp``): 0.408 um straps every 2.16 um, one
grid for each memory macro, with the VDD and VSS pair over the macro's centre
(0.216 um straps from an offset of 0.5 um before). The command's power and
drop checks then read 2.44% on VDD at ``input_memory[2]`` and 3.24% on VSS
at coefficient memory 1 (out ``/var/cache/tarqeq-irexp-out``). The VSS
current of that memory now gathers into the stack above the strap nearest
its centre (4.9 mA through its M6-to-M7 cuts), under the one M8 strap of
the net that keeps stacks within 5 um of the node. This grid is the
committed one (c0cb00e); its widest supply shape on M6 or M7 is 0.396 um.
It has not been routed.

Two more grid variants were judged the same way on T9's global-route
database. Keeping a stack under every M8 strap over the coefficient and
output memories (halos included), with the thinning left over the input
memories, read 2.44% on VDD and 1.60% on VSS (``/var/cache/tarqeq-irexp2-out``);
this is the committed grid (7db115d). Restoring, over each input memory, the
stacks under the M8 strap of each net nearest the memory's centre (one more
pad row across the input memories, at y = 135.1 um) read 2.09% on VDD and
1.60% on VSS (``/var/cache/tarqeq-irexp3-out``); it is not committed, since
it puts a pad row into the band where T9's scratch trial found M6 tightest,
and still misses 2.0%.

T9's detailed routing (build ``build/``, on the grid of fe4572f) read 13,217,
1,907, 1,475, 276, 158, 122, 100, 100 and 79 violations after its iterations
0 to 8; the eighth iteration ran on one thread for about an hour, on one
worker's region. The variant with stacks over the input memories only under
the edge straps (``/var/cache/tarqeq-t10``, restarted on twelve threads)
read 12,755, 2,013, 1,520, 254, 126, 86 and 81 after iterations 0 to 6.
Both were stopped there, T9 at 79 violations and the variant at 81, to leave
the machine to the continuous integration run; neither database is routed.

A fourth variant kept a stack under every M8 strap over all eight memories,
the input memories included (scratch, ``/var/cache/tarqeq-irexp4``). On T9's
global-route database the command's drop check read 1.67% on VDD and 1.54%
on VSS, both within 2.0% (out ``/var/cache/tarqeq-irexp4-out``; the check
failed only because the pending row ``rxdsp:ir`` then covers nothing). It
puts ten rows of M6 pads across the input memories, as many as T8 had there,
where T8's detailed routing did not converge and T9's scratch trial found M6
tightest. It is not committed: the drop limit and the M6 capacity over the
input memories meet there, and the next step is to lower the M6 demand of
the input memories' read buses (their order and facing in the spine) so
that this grid can be routed.

T9's placed top, on the grid of fe4572f, is in ``runs/rxdsp_placed_T9.png``
(drawn by ``flow/image.py`` from ``build/rxdsp/4_place.def``). No routed
picture exists, since detailed routing had not finished.

Run T10 is the top of the clean build in ``build/`` at 7a89fcd (``make
gds-top THREADS=7``), on E7's views, with the committed grid of c0cb00e and
7db115d (memory straps paired over each macro's centre, every stack kept
over the coefficient and output memories). Detailed routing now writes a
violation report after every iteration, stops after iteration 8, and
carries what is left on to the ECO and sign-off, where the layout checks
fail on it (``flow/detail_route_rxdsp.tcl``). Up to global routing T10
repeats T9 figure for figure (placement -71.9 ps, clock tree -50.1 ps and
+6.3 ps with 4,887 hold buffers, global route with no overflow, -28.4 ps).

Detailed routing read 14,119, 1,992, 1,543, 298, 191, 155, 153, 128 and 125
violations after iterations 0 to 8 (1 h 12 min on seven threads). 100 of
the 125 lie between x = 120 and 140 um, and all but a few of those in the
2.2 um band between the south engine row's edge (y = 118.26 um) and the
bottom of the input memories (y = 120.46 um), under ``input_memory[2]``
and ``input_memory[3]``: the memories' read-data nets and the column
outputs ``engine_column[0].u_column.engine_out_south`` run west along that
band on M2, M4 and M6, where the memory's M1 to M4 blockage and the
engine's M5 edge leave a few tracks. The placer put the dealer, which reads
the input memories, west of them (its registers' centre at x = 84.7 um, the
input memories between x = 88 and 144 um), so every read bus crosses the
memories west of its own. The routed top (drawn by ``flow/image.py`` from
``6_final.def``) is in ``runs/rxdsp_routed_T10.png``: the nets that leave
the spine over the memories climb to M6 and M7 over the engine rows beside
them.

The ECO stopped on T10's routed database in its first round with
DRT-1231: the router found no access point for the SE pin of
``u_dealer.staging[4][4]_reg``, an unchanged scan flop in the dealer, at
x = 50.7 um, while rerouting in a region of the carried violations. A
first fix kept a free site beside every new and changed cell during
legalization (ac377b8), stopped the same way and was taken out again
(1ef1b77), since the flop's neighbours were in fact unchanged. Pin access alone, run on the ECO's legalized database, gives that
pin an access point, so the failure lies in the router's rerouting of the
region and not in the placement; it is not solved. ``make gds-top``
therefore stops at the ECO stage at 7a89fcd and after.

To reach sign-off, T10's routed database was taken through finishing and
GDS without the ECO, in a scratch build (``/var/cache/tarqeq-T10noeco``:
``5_2_route.odb`` copied as ``5_3_eco.odb``, then ``flow/finish_rxdsp.tcl``
and the GDS writer's command of ``make gds-top``). Finishing read setup
-21.9 ps at SS and hold -16.2 ps at FF in the flow's own timing.

Two floorplan variants ran beside T10 from the floorplan on, each in a
scratch build (``/var/cache/tarqeq-B``, worktree branch, not landed), both
with every stack kept over all eight memories (the grid that met the drop
limit on T9's global-route database):

- The input memories 22 um apart (left edges at -118, -96, -74 and -52 um
  from the die centre, 16 um before), for more room at each pin edge. The
  clock tree stage inserted 4,045 hold buffers; global routing ended with no
  overflow, setup -87.6 ps (on two ``scan_in`` ports into the engines) and
  hold -8.0 ps. Detailed routing read 14,298, 2,247, 1,584, 517, 409, 390
  and 388 violations after iterations 0 to 6, 166 of the 388 on M6 and 156
  between x = 100 and 120 um over the input memories; it was stopped there.
- Every memory moved off the engines' pin clusters: the engine's 166 pins
  leave its edge free from 3.1 to 28.6 um and from 51.2 to 66.3 um of its
  width, and 19 um across each channel, so the input memories stood at
  x = 89.4 um (R0), 106.3 um (R0), 118.8 um (MY) and 154.7 um (R0) and the
  output memories at 247.1 um (MY) and 274.3 um (R0), the coefficient
  memories as before. The placer again put the dealer west of the input
  memories (centre x = 84.1 um). Detailed routing read 13,698, 2,188, 1,475
  and 449 violations after iterations 0 to 3, against 14,119, 1,992, 1,543
  and 298 for T10, again mostly in the band under the input memories
  (x = 100 to 140 um), and was stopped there.

Neither variant lowers the count, since neither moves the dealer: with the
dealer west of all four input memories, the read buses still cross the
memories between it and their own, and the full stacks take M6 over the
memories away from them. The next floorplan step is to hold the dealer
beside the input memories' pin edges (for instance between two pairs that
face it) and then judge the full-stack grid again.

The own checks on that scratch database (``make`` with ``BUILD`` set to the
scratch folder and its databases taken as up to date with ``-o``; logs in
``/var/cache/tarqeq-T10noeco/own_checks`` and ``rxdsp/logs``):

- Clock arrival (``make clock-arrival-top``): at SS the gates lie within
  3.9 ps, ``clk_cfg`` insertion is 574.9 ps, but ``clk_core`` insertion is
  616.0 ps and its skew 125.3 ps (limits 600 and 100 ps), both at
  ``u_dealer.deal_source[127]_reg/CLK`` at the dealer's far west end; at FF
  3.0 ps, 406.7 ps, 94.2 ps and 349.2 ps, all within their limits.
- SLVT share (``make vt-share``): 5,901 of 310,002 cells, 1.90%.
- Layout (``make check-layout``): both levels pass; the trunk's 14 nets hold
  812.8 um of wire, 98% on M6 and M7; channels 11.66 um.
- Shift crossings (``make shift-crossings``): 515 endpoints, none captured in
  shift; every scan flop's SE on ``scan_en``.
- Flat timing (``scripts/flat_timing.sh`` on the sign-off run's netlist and
  parasitics with E7's): function mode setup -121.7 ps at SS on
  ``scan_in[15]`` into engine 3's first scan flop, hold -9.8 ps at SS and
  -11.2 ps at FF into scan inputs of the dealer, ``clk_core`` skew 408.2 ps
  at SS counted with the divider; shift mode setup -85.7 ps at SS, hold
  -163.9 ps at SS and -144.6 ps at FF on the AXI read-data outputs.

The whole sign-off run on that scratch top (``signoff run
signoff/rxdsp.toml -D build=/var/cache/tarqeq-T10noeco -j 8``, out
``/var/cache/tarqeq-T10noeco-so``; excerpt in
``runs/rxdsp_signoff_T10.txt``) gives SIGNOFF FAIL: 21 checks pass, among
them equiv, gatesim, crossings, power (233.3 mW), grid, macros, placement,
size, parasitics, corners, coverage and bench; routing, lvs and record fail,
and mutants, ir, drc, slack, clocks and electrical stay open on their
pending rows. Routing and LVS fail on the carried router violations (LVS
reads 12 shorts, all under the input memories). The kit deck finds 21
markers in five rules in its 206 windows, all at those violations; T7's
1,203 M6.W.2 markers are gone. Static drop 2.47% on VDD at the input
memories (VSS within 2.0%). Slack, before any ECO: function mode setup
-3.7 ps at SS (two carrier endpoints) and -23.5 ps on two scan outputs,
hold -16.1 ps at FF (17 endpoints); shift mode hold -121.5 ps at FF, output
hold -138 ps on 39 AXI read-data ports, recovery -54.5 ps on
``rst_core_n``. Clock slew 116.1 ps at TT on 7 pins at the dealer's far
end; the port skew of T7 is gone. Electrical: slew up to 428 ps on 28 data
pins; the scan-enable misses of T7 are gone. Record fails since
``runs/signoff.csv`` still held T7's figures. With the pending rows
``rxdsp:lvs`` and ``rxdsp:routing`` added for the carried violations, the
same top run again with ``--record`` (``-j 12``, out
``/var/cache/tarqeq-T10noeco-so2``) gives SIGNOFF OPEN: 21 checks pass and
mutants, routing, ir, drc, lvs, slack, clocks and electrical stay open on
their rows; its figures replace T7's in ``runs/signoff.csv``.

The ECO's stop on T10 is mended by starting the round again in a new session
(``flow/eco_run.sh``, d47aebf). A first fix retried inside the same session:
it took the wires off the four nets of the scan flop that the router named
and called the router again, which ran on from the aborted route's state and
ended with 1,185 violations after iteration 8 (from T10's ECO-legalized
database, a scratch session). With a new session, the first attempt of round
1 stopped as before and named the flop; the second took the wires off that
flop's nets before the incremental global route, and its routing went
through: 316, 134, 125, 123, 121 and 120 violations after iterations 0 to 5,
120 carried on after iteration 8 (T10 carried 125 into the ECO). Round 1
repaired setup and hold on 1,529 rerouted nets, and round 2 read setup
-9.3 ps at SS and hold +9.7 ps at FF on the extracted result, against
-21.9 ps and -16.2 ps before round 1; round 2 routed its 34 nets in one
attempt and carried 105 violations on. This ran in a scratch build (a copy of
``build/`` with T10's routed database, the ECO rounds, finishing and GDS run
stage by stage with the committed scripts), since ``make`` would have routed
T10 again: its routing stamp had changed with 542389b. It has no sign-off
run.

Run T11 and its trials hold the dealer beside the input memories' pin edges
and keep the broadcast registers of each engine column apart. All of them ran
stage by stage in scratch builds from T10's synthesis settings, with the
flow's own scripts, on 7 threads.

The placer of this OpenROAD cannot take a region: with the dealer's registers
in a group on a region of the spine (``odb::dbRegion_create``, inclusive or
exclusive), global placement counted 14,739 um2 of fixed cells inside a
736 um2 box and diverged (GPL-0305) in its first placement. The dealer is
therefore held by a wrapper of the global placement instead
(``flow/global_place_rxdsp.tcl`` on the branch ``trial-t11``, which holds
T11's settings and is not merged). After the first placement, without pins,
it deals the dealer's 1,183 registers in their order in y to the rows of a
box in the spine, spaces each row evenly in their order in x, and fixes them
through the timing-driven placement; legalization then takes them as any
other cell. Fixed cells that overlap each other make the placer diverge as
well, so the rows are filled without overlap.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan and settings
     - Result
   * - box east of the memories
     - T10's memories (all MY, pins east), box x = 146.5 to 169.8 um
     - the registers fill 66% of the box, above the placer's target density
       of 0.55, and timing-driven placement diverged (GPL-0305)
   * - facing pairs
     - input memories 0 and 1 MY at -116 and -100 um from the die centre,
       2 and 3 R0 at -54 and -38 um, so every pin edge faces a 37 um gap;
       box x = 98.6 to 131.7 um (46%)
     - dealer centre x = 114.5 um (84.7 in T10), placement setup -72.4 ps
       (T10 -71.9 ps); stopped after placement to free its cores
   * - facing pairs, full stacks
     - as above, with every stack kept over the input memories too
     - clock tree setup -43.4 ps, hold +7.6 ps; global routing failed with
       one M6 overflow after 50 extra iterations (GRT-0116)
   * - facing pairs, full stacks, column registers kept
     - as above, and ``keep_registers`` also names each column's
       ``coef_data``, ``ctl_start``, ``ctl_offset`` and ``site_rst_n``
     - global routing still in its extra iterations (43) after two hours;
       stopped
   * - T11: facing pairs, column registers kept
     - the committed grid (full stacks over the coefficient and output
       memories only)
     - global routing without overflow but with 86% more wire than T10;
       stopped (see below)

Synthesis had merged the four columns' equal broadcast registers into one
copy (``coef_data`` in column 3, the control and reset registers in
column 0), which drove the pins of all eight engines. Kept apart, each
column's registers are placed beside its engines (register centres at
x = 71, 151, 233 and 303 um, the columns' clock pins at 50, 143, 235 and
328 um).

T11 placed with setup -72.5 ps (T10 -71.9 ps). After the clock tree, setup
read -37.6 ps (T10 -50.1 ps) and hold repair needed 209 buffers (T10 4,887),
but the stage's summary reads a hold WNS of -135.1 ps that none of the
stage's hold path reports (every path group, worst 9.7 ps) shows; its cause
is not found. Global routing ended with no overflow, but after 42 extra
iterations and 59 minutes (T10: 13 and 5 minutes), with 652,819 um of wire
against T10's 351,789 um (M2 20.2% used against 14.8%, M6 9.9% against
6.9%), while the placed wirelength had grown by only 22% (292,718 um
against 239,803 um after the clock tree). The read and write buses of all
four memories and the dealer's lanes now meet in the one gap between the
pairs, and the global router detours round it. T11 was stopped after
global routing and has no routed database. Its placed picture is
``runs/rxdsp_placed_T11.png`` and the global-route lines of both runs are in
``runs/rxdsp_grt_T11.txt``. The facing pairs are therefore
not the floorplan to keep; the box and the kept column registers are
independent of it. The next trial keeps T10's input memories and makes
room for a box east of them wide enough for the placer's density, by moving
the coefficient memories east.

.. list-table::
   :header-rows: 1

   * - Stage
     - T10
     - T11
   * - placement, setup WNS (ps)
     - -71.9
     - -72.5
   * - clock tree, setup WNS (ps)
     - -50.1
     - -37.6
   * - clock tree, hold buffers
     - 4,887
     - 209
   * - HPWL after the clock tree (um)
     - 239,803
     - 292,718
   * - global route, extra iterations
     - 13
     - 42
   * - global route, wirelength (um)
     - 351,789
     - 652,819

T10's ECO result (the scratch build of the ECO fix above) was taken through
finishing and GDS with the committed scripts at 0feaced
(``flow/finish_rxdsp.tcl`` and the GDS writer's command of ``make
gds-top``): finishing read setup -9.3 ps at SS and hold +12.0 ps at FF in the
flow's own timing, 35,076 cells and 4,874.5 um2. The whole sign-off run on it
(``signoff run signoff/rxdsp.toml -D build=<scratch build> -j 6 --record``)
gives SIGNOFF OPEN: 21 checks pass, and mutants, routing, ir, drc, lvs,
slack, clocks and electrical stay open on their rows; its figures replace
those of T10 without its ECO in ``runs/signoff.csv``. Against that run:

- Function mode hold is met at every corner (-16.1 ps at FF before), and
  function setup reads -0.9 ps at SS on one ``u_carrier`` endpoint
  (-3.7 ps) and -9.2 ps on the ``scan_out[30]`` port from engine 7
  (-23.5 ps).
- The shift mode misses stay: hold -123.9 ps at FF into a clock gate's
  enable from ``u_config.coef_addr[4]_reg``, output hold -139 ps at SS on 39
  ``s_axi_rdata`` ports, and recovery -62.9 ps at SS on ``rst_core_n``
  (-54.5 ps). The timing reports show the cause of the first two: in shift
  mode ``clk_scan`` reaches the ``clk_cfg`` mux straight from its pin
  (97 ps at FF) while the ``clk_core`` sinks take it through the trunk, so
  the ``clk_cfg`` registers arrive at 257 ps and the ``clk_core`` sinks at
  about 470 ps. The recovery path counts its 1 ns budget from ``clk_scan``'s
  mean arrival, 840 ps at SS.
- The router's 105 carried violations fail routing; the kit deck finds 19
  markers (10 of M6.S.1, 6 of M6.AUX.3, one each of V4, V5 and V6 spacing)
  and LVS the same 12 shorts under the input memories. The static drop
  (2.47% on VDD), the clock slew at the dealer's far end (116.0 ps at TT) and
  the data slew (428 ps at SS, now on 24 pins) are as before.

