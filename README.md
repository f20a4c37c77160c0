# Tarqeq-RXDSP

Tarqeq-RXDSP is the receive DSP of a coherent PON ONU, built in ASAP7 at
1.0 GHz. It takes sixteen 8-bit samples per `clk_adc` cycle (7.5 GS/s) from
the converter of a heterodyne receiver, equalizes the two polarization
tributaries in the frequency domain with a per-bin 2x2 equalizer adapted by a
multiplier-free sign-sign update, recovers the carrier, combines Alamouti
pairs and streams 4-bit soft bits to the FEC decoder. Eight identical engines
(`rxdsp_engine`, hardened once and placed eight times) run in lockstep around
a central spine that holds the top's logic and eight SRAMs.

![Top level after placement: eight engines in two rows around the spine of SRAMs](runs/rxdsp_placed.png)

The design is **not signed off**. This state of the repository carries the
full-size RTL with its bit-accurate model and a passing bench, and both
levels placed at 1.0 GHz; clock trees, routing, GDS and sign-off are the next
work (see Status).

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| converter samples accepted | at least 7,500 MS/s | 7,500 MS/s | bench `+test=workload`, test command at e8869a8 |
| cycles between block starts | at most 64 | 64 | same run |
| bench runs (both levels) | all pass | 12 of 12 | `signoff run --only lock,design,bench`, test command at e8869a8 |
| mutants, engine | 85% of 30, 70% of 20 in control | passes | `signoff run --only mutants`, test command at e8869a8 |
| mutants, top | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%), control 18 of 20 | `signoff run --only mutants` (runs/function.rst) |
| frequency loop, read to splitter register | at most 12 cycles | 15 cycles | RTL assertion, checked in every bench run |
| engine size (plan) | about 26,000 instances | 46,042 placed (45,035 synthesized) | flow run E1, reproduced by the test command at e8869a8 |
| top's own logic (plan) | about 17,000 instances | 25,316 placed | flow run T2 (top RTL of e8869a8 but three register reset values) |
| engine setup slack after placement, SS with OCV | no worse than -50 ps | +45.3 ps | flow run E1, reproduced by the test command at e8869a8 |
| top setup slack after placement, SS with OCV | no worse than -50 ps | -6.0 ps | flow run T2 (top RTL of e8869a8 but three register reset values) |
| engine utilization at the floorplan | 60% | 60.1% with scan cells | flow run E1, reproduced by the test command at e8869a8 |
| die outline | about 1.4:1 | 450.6 x 321.8 um (1.40:1) | flow run T2 (top RTL of e8869a8 but three register reset values) |
| channels between engines | at most 12 um | 11.66 um | flow run T2 (top RTL of e8869a8 but three register reset values) |
| SLVT share | at most 25% | 1.1% (top), 0% (engine), before the clock tree | flow runs E1, T2 (see runs/runs.rst) |
| four-state reset check | no control output unknown | passes | `scripts/fourstate.sh` |
| insertion, skew, trunk arrival, idle power, IR drop, DRC, LVS | see the specification | not measured yet | no clock tree or routing yet |

## Status

Closed in this state: the specification with its derivations and the
review table, the reference model and its demonstration, the complete RTL of
both levels, the self-checking bench with twelve runs, the four-state reset
check, constraints of both levels in both modes, and the flow through
placement at both levels.

Open, each listed in `signoff/pending` with its figure:

- `FFT_LENGTH` stays at 128, although 64 brings the engine nearest its
  estimate (`runs/sizing.rst`).
- Both levels are well over the plan's instance estimates, within the
  locked limits.
- The top's mutants: 25 of 30 caught against 26 needed; the survivors sit on
  the engines' odd-sample path, which no top output uses
  (`runs/function.rst`).
- The frequency loop takes 15 cycles from the last output-buffer read to the
  engines' splitter registers, against 12 in the plan.
- Coverage joins at RTL freeze and has not been judged.
- Scan insertion, clock trees and the trunk, routing, GDS and every sign-off
  check after placement have not been run.

## Using the repository

You need the tools installed on the ASAP7 machine image: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. The flow reads the
kit from `$FLOW_HOME/platforms/asap7` and copies nothing into the repository.
`build/` holds every result and can be a link to a cache folder.

The test command, which continuous integration runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
four-state reset check, the early constraint checks of both levels
(`signoff run --early`, which needs the engine placed and its views
written), and the engine's flow through global placement with the
floorplan and settings check. It takes about 25 minutes; `make -j2 ci`
runs the function checks and the flow side by side.

Other targets:

| Target | What it does |
| --- | --- |
| `make engine` | engine synthesis, floorplan, power grid, placement, views |
| `make top` | the same for the top, on the engine's views |
| `make test-mutants` | mutants at both levels |
| `make model` | the reference model's demonstration |
| `make cases` | regenerates the bench cases in `tests/cases/` |
| `scripts/fourstate.sh` | the four-state reset check in Icarus |

A stage reruns only when the content of its inputs changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review |
| `rtl/` | SystemVerilog: `engine/`, `top/`, `common/` (wrappers) |
| `sim/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | bit-accurate reference model, channel generator, case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated bench cases, four-state check |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | report and check scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and records |
