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

![Top level after the ECO and finishing (run T23b)](runs/rxdsp_routed_T23b.png)

The design is **not signed off**. The engine signs off: its whole sign-off
run gives **SIGNOFF PASS** with 27 checks passed (run E9, the engine of the
build in `build/`, signed off again with the bench and RTL of 08cbdad; E5
to E8 gave the same figures). The top does not.

The RTL of the top has changed twice since its freeze at 17eddce. At
5ca74b0 the AXI4-Lite ports are timed on `clk_core`, the master's clock,
and at 08cbdad the AXI slave orders a read taken while a complete write
waits after that write. The bench's checks for each change are listed in
`runs/function.rst`.

Run T23b is the top of the build in `build/` on the RTL of 08cbdad, made by
`make gds-top THREADS=12` with the scripts of 561df6f (`runs/runs.rst`: T23
from synthesis, T23b its ECO and finishing again with the ECO of 561df6f,
which sizes up drivers near the slew limit). Detailed routing and the ECO
end with no violation. Its whole sign-off run gives **SIGNOFF OPEN** with 26 checks passed
(`runs/rxdsp_signoff_T23b.txt`, figures in `runs/signoff.csv`): LVS, DRC,
routing, electrical rules, clocks, gate-level simulation and power pass, and
slack, static drop and mutants stay open on their rows in `signoff/pending`.
Every timing miss but four is on the AXI4-Lite ports, which miss the 800 ps
budgets timed on `clk_core` (setup -227.4 ps at SS). The others are output
setup on `scan_out[30]` and `scan_out[26]` (up to -29.2 ps at SS) and input
setup on `scan_in[13]` and `scan_in[12]` into engine 3 (up to -27.4 ps).

## Targets and results

Each figure names the run that gave it; the runs are described in
`runs/runs.rst`. E5 to E9 are clean builds of the engine with the same
figures (E9 at 4554ac8, with the engine's inputs as at c01120a; its whole
sign-off again at 08cbdad). T23b is the top on the RTL of 08cbdad, built
with the scripts of 561df6f. The
placement of `build/lead64` is the one at 24ee93c.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| converter samples accepted | at least 7,500 MS/s | 7,500 MS/s | bench `+test=workload`, the test command at 08cbdad |
| cycles between block starts | at most 64 | 32 | same run |
| bench runs (both levels) | all pass | 12 of 12 | the test command at 08cbdad, both levels |
| line and branch coverage | 90% | top 99.8% of lines (1,736 of 1,739) and branches (1,089 of 1,091), engine 100% | the test command at 08cbdad (runs/coverage.rst) |
| mutants, engine | 85% of 30, 70% of 20 in control | 93.3%, 85% | whole sign-off run E5 |
| mutants, top | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%, open), 20 of 20 | the test command at 08cbdad (runs/function.rst) |
| frequency loop, read to splitter register | at most 12 cycles | 15 cycles | RTL assertion, checked in every bench run |
| engine size (plan) | about 26,000 instances | 34,464 placed (31,367 synthesized) | run E5 |
| top's own logic (plan) | about 17,000 instances | 23,276 logic cells synthesized; 34,799 placed with clock trees, repair and ECO | run T23b |
| engine setup slack, routed, SS with OCV | 0 | +24.4 ps | run E5, whole sign-off |
| engine hold slack, routed, FF | 0 | +4.9 ps | run E5, whole sign-off |
| engine static drop | 0.5% | 0.10% | run E5, whole sign-off |
| engine clock tree, pin to flops at SS | 265 ps (trunk plan) | 151 to 206 ps (flow), mean 171 ps and skew 23 ps (sign-off) | runs E4 and E5 |
| engine utilization at the floorplan | 60% | 60.0% with scan cells (64.7% routed) | run E5 |
| die outline | about 1.4:1 | 376.3 x 268.9 um (1.40:1) | placement at 24ee93c (`build/lead64`) |
| channels between engines | at most 12 um | 11.66 um | same placement |
| regional gates' arrival spread, routed | 30 ps | 6.9 ps (SS), 5.4 ps (FF) | run T23b, extracted (`scripts/check_clock_arrival.tcl`) |
| `clk_core` insertion, routed | 600 ps | 551.7 ps (SS), 365.8 ps (FF) | run T23b, extracted |
| `clk_core` skew, all sinks, routed | 100 ps | 81.4 ps (SS), 58.4 ps (FF), the `clk_cfg` divider left out as a clock source | run T23b, extracted |
| `clk_cfg` insertion, routed | 715 ps | 535.8 ps (SS), 328.2 ps (FF) | run T23b, extracted |
| top slack, sign-off | 0 | AXI4-Lite ports: setup -227.4 ps (SS), output setup -87.8 ps (SS), hold -14.0 ps (SS); output setup -29.2 ps (SS) on `scan_out[30]` and -6.4 ps on `scan_out[26]`, input setup -27.4 ps on `scan_in[13]` and -11.6 ps on `scan_in[12]`; shift mode met; every other path met (open) | run T23b, whole sign-off |
| top static drop | 2.0% | 2.26% (VDD, open), VSS within the limit | run T23b, whole sign-off |
| top DRC, LVS | clean | no router violation, DRC and LVS pass | run T23b, whole sign-off |
| top electrical rules | none over | pass | run T23b, whole sign-off |
| flat timing | no violation | function setup -257.5 ps (SS) on the AXI inputs and -171.7 ps on `scan_in[13]` into engine 3, hold met; shift mode hold -5.5 ps (FF) on `scan_out[35]` (open) | `make flat-timing` on run T23b |
| SLVT share, all instances | at most 25% | 2.02% over the top and eight engine copies | `make vt-share` on runs E9 and T23b |
| power on the workload | (no limit) | 233 mW at the top, engines at 18.8 mW each | runs T23b and E9, whole sign-off |
| scan chains | a flush through every chain | 4 engine chains of about 1,617 flops, 36 at the top: pass | `make scan-flush-engine` on run E9, `scan-flush-top` on run T23b (runs/scan.rst) |
| four-state reset check | no control output unknown | passes | `scripts/fourstate.sh`, the test command at 08cbdad |
| idle power, standard cells asleep against full load | at most 15% | 5.17 mW against 220.3 mW, 2.3% | `make idle-power`'s runs on E9 and T22 |

## Status

Closed: the specification with its derivations and the review table; the
reference model; the RTL of both levels at a block length of 64; the
self-checking bench (twelve runs) with coverage above 90% at both levels; the
four-state reset check; constraints of both levels in both modes; scan
insertion with a flush check of every chain; the engine to GDS with SIGNOFF
PASS; the top to GDS (run T23b) with its clock trunk and tree to the plan,
every clock target met on the extracted top, and no routing, DRC, LVS or
electrical fault; the own checks of the targets that the sign-off command
does not measure, each with a self-test on a bad input.

Open, each listed in `signoff/pending` with its figure and cause:

- The AXI4-Lite budgets of 800 ps, timed on `clk_core` since 5ca74b0, are
  missed by up to 227.4 ps of setup at SS and 87.8 ps of output setup, and
  by 14.0 ps of hold on two data inputs (T23b). The slave sits in the spine
  120 um below the north pins, its ready outputs are gated by the `clk_cfg`
  reset synchronizer's high-fanout net, and one valid input enables 28
  capture registers through a clock gate clocked ahead of them. The flow
  also times SS and FF in one session, where `clk_cfg` takes the other
  corner's latency up to its divider, so its hold repair put chains of
  about a dozen buffers on the AXI inputs, which sign-off does not ask for
  and which lengthen their setup paths. A trial of a
  registered front end for the slave (T22b) meets every AXI input path after
  placement.
- Output setup on `scan_out[30]`, -29.2 ps at SS, and `scan_out[26]`, and
  input setup on `scan_in[13]` and `scan_in[12]` into engine 3, -27.4 ps at
  worst (T23b): the long runs
  between the engines at the die's ends and the test pins at its south-west
  corner.
- Static drop: 2.26% on VDD at `input_memory[1]` against 2.0% (T23b).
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
