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

![Top level after the ECO and finishing (run T24a)](runs/rxdsp_routed_T24a.png)

The design is **not signed off**. The engine signs off: its whole sign-off
run gives **SIGNOFF PASS** with 27 checks passed (run E9, signed off again
with the bench of c52e04a; E5 to E8 gave the same figures, and so did E10,
its rebuild in `build/`). The top does not.

The RTL of the top has changed twice since its freeze at 17eddce. At
5ca74b0 the configuration block passes offset writes and limit clears as
pulses, the tracker drops a decision until the dealer has taken a written
offset, and the AXI slave serves accesses in the order of acceptance; at
08cbdad it orders a read taken while a complete write waits after that
write. The bench's checks for each change are listed in
`runs/function.rst`. Since a9dfa47 the AXI4-Lite ports are timed on
`clk_cfg`: a master on `clk_core` acts at the `clk_cfg` rising edges
(interface description, Top ports), so each direction has one `clk_cfg`
period with 800 ps of it outside the block. Before, the interface had the
master act at the `clk_core` edge in the middle of a `clk_cfg` cycle,
which left 200 ps inside the block and missed by up to 227 ps (T23b).

The bench compares the output with the model across a restart: the
`phase` run brings up a second case, `restart`, in which the converter
stops, `enable` is cleared and set again, and every soft word before and
after the restart is checked bit-exact against the reference model, which
now makes that restart as the specification describes it (Restart and
discard). `make test-function` with this bench passes at both levels, and
so does its gate-level simulation on runs E10 and T28, rebuilds of E9 and
T24a from an empty build folder with the same figures (`signoff run
--only gatesim`; `runs/function.rst`, A restart within a case, and
`runs/runs.rst`). The whole sign-off runs E9 and T24a ran with the bench
before it.

Run T24a is the top on the RTL of 08cbdad with the
constraints of a9dfa47, made by `make gds-top THREADS=12` (`runs/runs.rst`:
T24 from the floorplan, T24a its ECO and finishing again with the ECO of
c66a840, which routes afresh the nets of violations that the routing before
an ECO round carried on; later commits change only a comment in
`flow/eco_rxdsp.tcl`; `build/` holds T28, its rebuild from an empty
folder with the same flow figures). Detailed routing and the ECO end with no
violation.
Its whole sign-off run gives **SIGNOFF OPEN** with 26 checks passed
(`runs/rxdsp_signoff_T24a.txt`, figures in `runs/signoff.csv`): LVS, DRC,
routing, electrical rules, clocks, gate-level simulation, power and levels
pass, and slack, static drop and mutants stay open on their rows in
`signoff/pending`. Every AXI4-Lite path and every hold check is met. Two
endpoints miss, both scan ports in function mode: output setup on
`scan_out[31]` from engine 7 (-59.9 ps at SS) and input setup on
`scan_in[15]` into engine 3 (-27.5 ps).

## Targets and results

Each figure names the run that gave it; the runs are described in
`runs/runs.rst`. E5 to E9 are clean builds of the engine with the same
figures (E9 at 4554ac8, with the engine's inputs as at c01120a; its whole
sign-off again with the bench of c52e04a). T24a is the top on the RTL of
08cbdad with the constraints of a9dfa47 and the ECO of c66a840. The
placement of `build/lead64` is the one at 24ee93c.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| converter samples accepted | at least 7,500 MS/s | 7,500 MS/s | bench `+test=workload`, whole sign-off runs E9 and T24a (bench of c52e04a) |
| cycles between block starts | at most 64 | 32 | same run |
| bench runs (both levels) | all pass | 12 of 12 | whole sign-off runs E9 and T24a (bench of c52e04a); `make test-function` with the case `restart` |
| line and branch coverage | 90% | top 99.8% of lines (1,736 of 1,739) and branches (1,089 of 1,091), engine 100% | whole sign-off runs E9 and T24a (runs/coverage.rst) |
| mutants, engine | 85% of 30, 70% of 20 in control | 93.3%, 85% | whole sign-off runs E5 and E9 |
| mutants, top | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%, open), 20 of 20 | whole sign-off run T24a (runs/function.rst) |
| frequency loop, read to splitter register | at most 12 cycles | 15 cycles | RTL assertion, checked in every bench run |
| engine size (plan) | about 26,000 instances | 34,464 placed (31,367 synthesized) | run E5 |
| top's own logic (plan) | about 17,000 instances | 23,276 logic cells synthesized; 34,789 placed with clock trees, repair and ECO | run T24a |
| engine setup slack, routed, SS with OCV | 0 | +24.4 ps | run E5, whole sign-off |
| engine hold slack, routed, FF | 0 | +4.9 ps | run E5, whole sign-off |
| engine static drop | 0.5% | 0.10% | run E5, whole sign-off |
| engine clock tree, pin to flops at SS | 265 ps (trunk plan) | 151 to 206 ps (flow), mean 171 ps and skew 23 ps (sign-off) | runs E4 and E5 |
| engine utilization at the floorplan | 60% | 60.0% with scan cells (64.7% routed) | run E5 |
| die outline | about 1.4:1 | 376.3 x 268.9 um (1.40:1) | placement at 24ee93c (`build/lead64`) |
| channels between engines | at most 12 um | 11.66 um | same placement |
| regional gates' arrival spread, routed | 30 ps | 2.2 ps (SS), 2.2 ps (FF) | run T24a, extracted (`scripts/check_clock_arrival.tcl`) |
| `clk_core` insertion, routed | 600 ps | 543.5 ps (SS), 354.4 ps (FF) | run T24a, extracted |
| `clk_core` skew, all sinks, routed | 100 ps | 73.8 ps (SS), 54.5 ps (FF), the `clk_cfg` divider left out as a clock source | run T24a, extracted |
| `clk_cfg` insertion, routed | 715 ps | 517.8 ps (SS), 314.4 ps (FF) | run T24a, extracted |
| top slack, sign-off | 0 | output setup -59.9 ps (SS) on `scan_out[31]`, input setup -27.5 ps (SS) on `scan_in[15]` into engine 3; every AXI4-Lite path, every hold check and shift mode met (open) | run T24a, whole sign-off |
| top static drop | 2.0% | 2.25% (VDD, open), VSS within the limit | run T24a, whole sign-off |
| top DRC, LVS | clean | no router violation, DRC and LVS pass | run T24a, whole sign-off |
| top electrical rules | none over | pass | run T24a, whole sign-off |
| flat timing | no violation | function setup -160.0 ps (SS) and -12.1 ps (FF) on `scan_in[15]` into engine 3, with `scan_in[13]` and `scan_out[31]` also missing at SS, hold met; shift mode met (open) | `make flat-timing` on run T24a |
| SLVT share, all instances | at most 25% | 1.87% over the top and eight engine copies | `make vt-share` on runs E9 and T24a |
| power on the workload | (no limit) | 223 mW at the top, engines at 17.6 mW each | runs T24a and E9, whole sign-off |
| scan chains | a flush through every chain | 4 engine chains of about 1,617 flops, 36 at the top: pass | `make scan-flush-engine` on run E9, `scan-flush-top` on run T24a (runs/scan.rst) |
| four-state reset check | no control output unknown | passes | `scripts/fourstate.sh`, the test command at 08cbdad |
| idle power, standard cells asleep against full load | at most 15% | 4.75 mW against 220.1 mW, 2.2% | `make idle-power`'s runs on E9 and T24a |

## Status

Closed: the specification with its derivations and the review table; the
reference model; the RTL of both levels at a block length of 64; the
self-checking bench (twelve runs) with coverage above 90% at both levels; the
four-state reset check; constraints of both levels in both modes; scan
insertion with a flush check of every chain; the engine to GDS with SIGNOFF
PASS; the top to GDS (run T24a) with its clock trunk and tree to the plan,
every clock target met on the extracted top, and no routing, DRC, LVS or
electrical fault; the own checks of the targets that the sign-off command
does not measure, each with a self-test on a bad input; the AXI4-Lite
budgets, met since the interface has the master act at the `clk_cfg` edges
(T24a).

Open, each listed in `signoff/pending` with its figure and cause:

- Output setup on `scan_out[31]` from engine 7, -59.9 ps at SS, and input
  setup on `scan_in[15]` into engine 3, -27.5 ps (T24a): the long runs
  between the engines at the die's east end and the test pins at its
  south-west corner. The output leaves engine 7 314 ps after its clock pin
  and takes 368 ps to cross about 390 um of the top. The input path's last repeater
  drives about 180 um over two engines, and the pin sees 650 ps of slew,
  which the engine's timing view neither limits nor counts: flat timing
  reads that input 132 ps worse than sign-off. A limit on the views'
  inputs and fixed repeaters along the channel and spine (trials T25 to
  T27) have not reached a sign-off run.
- Static drop: 2.25% on VDD at `input_memory[1]` against 2.0% (T24a).
  Keeping the stacks under every M8 strap near each input memory's centre
  reads 1.76% (run T20) but left 12 router violations.
- The top's mutants: 25 of 30 caught against 26 needed (control 20 of 20).
  The five survivors sit on the engines' odd-sample path, which no top
  output uses (`runs/function.rst`).
- The frequency loop takes 15 cycles from the last output-buffer read to the
  engines' splitter registers, against 12 in the plan.
- Both levels are over the plan's instance estimates, within the locked
  limits.

The top's feed points for the drop analysis model the chip grid landing on the M9 straps as points spread over
each landing site (sites every 50 um for each net, 16 um square, a point
every 4 um along each M9 strap that crosses the site;
`scripts/power_sources.tcl` writes `signoff/rxdsp.sources.toml`).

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
| `make flat-timing`, `idle-power`, `vt-share`, `check-layout`, `shift-crossings` | the own checks of `runs/own_checks.rst` |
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
