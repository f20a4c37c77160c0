# Tarqeq-RXDSP

Tarqeq-RXDSP is the receive DSP of a coherent PON ONU, built in ASAP7 at
1.0 GHz. It takes sixteen 8-bit samples per `clk_adc` cycle (7.5 GS/s) from
the converter of a heterodyne receiver, equalizes the two polarization
tributaries in the frequency domain with a per-bin 2x2 equalizer adapted by a
multiplier-free sign-sign update, recovers the carrier, combines Alamouti
pairs and streams 4-bit soft bits to the FEC decoder. Eight identical engines
(`rxdsp_engine`, hardened once and placed eight times) run in lockstep around
a central spine that holds the top's logic and eight SRAMs. The FFT block
length `FFT_LENGTH` is 64.

![Top level after placement: eight engines in two rows around the spine of SRAMs](runs/rxdsp_placed.png)

The design is **not signed off**. The engine is routed to GDS and its whole
sign-off run gives **SIGNOFF PASS** (runs E5 and E6, the latter at 078a314); the top is placed, its clock trunk is
built to the plan and a scratch run routed it without overflow or DRC
violations, but with hold at FF at -206 ps, because the router detours the
clock trunk around the spine's crowded M6. The top's ECO, GDS and whole
sign-off run are the open work (see Status).

**RTL freeze** is declared at commit 17eddce: the RTL of both levels has not
changed since. The die outline that the engines at 60% utilization give
under the floorplan rules is **376.272 x 268.920 um (101,187 um2)**, with
engines of 80.784 x 112.860 um; both outlines are goals of the sign-off
configurations.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.
Runs and their commits: E4 at 112f1e4, E5 at 83a9ed5 and E6 at 078a314 (the
clean build in `build/`, E6 with E5's figures); the placement in
`build/lead64` at 24ee93c; C1, T4 and T5 are scratch builds of the top, C1
from the working tree between 17eddce and 112f1e4, T4 with the scripts
committed in 00f8849 and T5 with the trial trunk described in
`runs/runs.rst`. The bench, coverage and mutant figures come from the test
command, last run on ae5d433.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| converter samples accepted | at least 7,500 MS/s | 7,500 MS/s | bench `+test=workload`, test command at 17eddce |
| cycles between block starts | at most 64 | 32 | same run |
| bench runs (both levels) | all pass | 12 of 12 | `signoff run --only design,bench`, test command at 17eddce |
| line and branch coverage | 90% | top 99.8% and 99.8%, engine 100% and 100% | `signoff run --only coverage` at a93811a (runs/coverage.rst) |
| mutants, engine | 85% of 30, 70% of 20 in control | 93.3%, 85% | whole sign-off run E5 |
| mutants, top | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%), 20 of 20 | `signoff run --only mutants` with the bench of 0bb8f28 (runs/function.rst) |
| frequency loop, read to splitter register | at most 12 cycles | 15 cycles | RTL assertion, checked in every bench run |
| engine size (plan) | about 26,000 instances | 34,464 placed (31,367 synthesized) | run E5 |
| top's own logic (plan) | about 17,000 instances | 25,105 placed before its clock tree | placement at 24ee93c (`build/lead64`) |
| engine setup slack, routed, SS with OCV | 0 | +24.4 ps | run E5, whole sign-off |
| engine hold slack, routed, FF | 0 | +4.9 ps | run E5, whole sign-off |
| engine static drop | 0.5% | 0.10% | run E5, whole sign-off |
| engine clock tree, pin to flops at SS | 265 ps (trunk plan) | 151 to 206 ps (flow), mean 171 ps and skew 23 ps (sign-off) | runs E4 and E5 |
| engine utilization at the floorplan | 60% | 60.0% with scan cells (64.7% routed) | run E5 |
| die outline | about 1.4:1 | 376.3 x 268.9 um (1.40:1) | placement at 24ee93c (`build/lead64`) |
| channels between engines | at most 12 um | 11.66 um | same placement |
| top setup slack after placement, SS with OCV | no worse than -50 ps | -1.2 ps | same placement |
| regional gates' arrival spread | 30 ps | 1.2 ps (SS), 0.8 ps (FF) | trunk run C1, placement estimates (runs/clock_trunk.rst) |
| `clk_core` insertion, all sinks | 600 ps | 491 ps (SS) | trunk run C1 |
| `clk_core` skew, all sinks | 100 ps | 76 ps at C1, 89 ps at T4 (placement estimates); not measured after routing | trunk run C1, top run T4 (open) |
| top after detailed routing | no violation, slack 0 | 0 DRC, setup +8.1 ps, hold -206 ps at FF | top run T4, scratch build (open) |
| `clk_cfg` insertion | 715 ps | 449 ps (SS) | trunk run C1 |
| SLVT share, all instances | at most 25% | 1.8% in the engine (run E5); both levels not counted on final databases | `make vt-share` not run on a final top |
| scan chains | a flush through every chain | 4 engine chains of about 1,617 flops, 36 at the top: pass | `make scan-flush-engine`, `scan-flush-top` (runs/scan.rst) |
| four-state reset check | no control output unknown | passes | `scripts/fourstate.sh`, test command at 17eddce |
| top routing, GDS, IR drop, DRC, LVS, idle power, flat timing | see the specification | not run on a final top | open |

## Status

Closed in this state: the specification with its derivations and the review
table; the reference model; the complete RTL of both levels at a block
length of 64; the self-checking bench (twelve runs) with coverage above 90%
at both levels; the four-state reset check; constraints of both levels in
both modes; scan insertion with a flush check of every chain; the engine's
clock tree, routing, ECO, fill, GDS and views; the top's clock trunk and
tree to the plan with an arrival check; the own checks of the targets that
the sign-off command does not measure, each with a self-test on a bad input.

Open, each listed in `signoff/pending` with its figure:

- The top: its ECO, fill, GDS and whole sign-off run in both modes, and with
  them the top's IR drop, idle power, flat timing, the clock arrival after
  routing and the SLVT share over both levels. In run T4 global routing
  detours the trunk and the top's upper tree around the spine, where M6 is
  the only horizontal layer over the memories and is shared with the buses
  and the M5-to-M8 via stacks: hold at FF reaches -206 ps after detailed
  routing. A trunk over the south engine row removed the trunk's own
  detours in run T5 but left the top's register tree in the spine spread by
  more than 100 ps (hold -167 ps at global route); keeping the memories' via
  stacks off M6, or reserving spine tracks for the tree, is the next attempt.
- The `clk_core` skew over all sinks reached 129 ps on a trial global route
  of the top (100 ps allowed), though 76 to 89 ps on placement estimates.
- The top's mutants: 25 of 30 caught against 26 needed (control 20 of 20).
  The five survivors sit on the engines' odd-sample path, which no top
  output uses (`runs/function.rst`).
- The frequency loop takes 15 cycles from the last output-buffer read to the
  engines' splitter registers, against 12 in the plan.
- Both levels are well over the plan's instance estimates, within the
  locked limits.

The top's feed points for the drop analysis model the chip grid landing on
the M9 straps as points spread over each landing site, not one point a
site: sites every 50 um for each net (VSS offset by half a pitch), 16 um
square, with a point every 4 um along each M9 strap of the net that crosses
the site (`scripts/power_sources.tcl`, which writes
`signoff/rxdsp.sources.toml`).

## Using the repository

You need the tools installed on the ASAP7 machine image: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. The flow reads the
kit from `$FLOW_HOME/platforms/asap7` and copies nothing into the repository.
`build/` holds every result and can be a link to a cache folder.

The test command, which continuous integration runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the four-state reset check, the early constraint checks of both
levels (`signoff run --early`, on views of the placed engine), the engine's
flow through global placement with the floorplan and settings check, and the
scan flush's self-test on a deliberately broken chain. It takes about 20
minutes; `make -j2 ci` runs the function checks and the flow side by side.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off command
on the engine and then the top, every own check, and the self-tests that show
each own check failing on a bad input. It takes hours; a failing step does
not stop the others, and the target fails if any step did.

Other targets:

| Target | What it does |
| --- | --- |
| `make gds-engine`, `make gds-top` | a level from synthesis to GDS |
| `make engine`, `make top` | a level through placement and its checks (the engine also writes its views, from the routed engine) |
| `make scan-flush-engine`, `scan-flush-top` | shift a pattern through every scan chain of a level's netlist |
| `make clock-arrival-top` | clock arrival at the regional gates, engines' flops, top registers, memories and `clk_cfg` sinks, per corner |
| `make flat-timing`, `idle-power`, `vt-share`, `check-layout` | the own checks of `runs/own_checks.rst` |
| `make test-mutants` | mutants at both levels |
| `make model`, `make cases` | the reference model's demonstration; regenerate the bench cases |

A stage reruns only when the content of its inputs changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review |
| `rtl/` | SystemVerilog: `engine/`, `top/`, `common/` (wrappers) |
| `sim/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | bit-accurate reference model, channel generator, case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated bench cases, four-state check, scan flush bench |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `mk/` | make rules: back end, scan, trunk, own checks, sign-off, tests |
| `scripts/` | report and check scripts |
| `signoff/` | sign-off configurations, locked limits, feed points, pending list |
| `runs/` | run table, records and layout pictures |
