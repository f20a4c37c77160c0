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
sign-off run gives **SIGNOFF PASS** (runs E5, E6 at 078a314, and E7 and E8,
clean rebuilds on new machines with the engine's inputs as at c01120a; E8 is
the engine in `build/` at 2f2811e).
The top is routed to GDS as well (run T7, from the clock tree on at 663888c
to cdd7864): its clock nets are routed ahead of every other net, every clock
target of the trunk plan is met on the extracted top, and the finished top
reads +7.4 ps of setup at SS and +3.3 ps of hold at FF in the flow. Its whole
sign-off run gives **SIGNOFF FAIL**: LVS, equivalence and 19 other checks
pass, while static drop, DRC, slack, clocks and electrical rules fail, each
listed in `signoff/pending` with its cause (see Status). Gate-level
simulation and the crossings, which also failed in that run, pass since
(see Status). The latest top, run T10 at 7a89fcd, is routed with 125
router violations carried on. Its ECO, which now starts a round again in a
new session when the router finds a pin without an access point (d47aebf),
carries 105; taken through finishing and GDS with the committed scripts in a
scratch build, its whole sign-off run gives **SIGNOFF OPEN** (recorded in
`runs/signoff.csv`): 21 checks pass, and routing, LVS, static drop, DRC,
slack, clocks, electrical and mutants stay open, each on its row in
`signoff/pending` (see Status, `runs/runs.rst` and, for T10 without its ECO,
`runs/rxdsp_signoff_T10.txt`). Run T13, T10's clock tree routed with the band
under the input memories held back from the global router (3889dfd), routes
to 21 router violations against T10's 125, none of them in that band, and
carries 15 through its ECO, every one beside a supply shape. Its whole
sign-off run, in a build on an earlier machine (`make gds-top` was up to date
there at 8aed81d), gives **SIGNOFF OPEN**, recorded in `runs/signoff.csv` in
place of T10's: 21 checks pass, and routing, LVS (2 shorts), DRC (11
markers), static drop, slack, clocks, electrical and mutants stay open
(`runs/runs.rst`, `runs/rxdsp_routed_T13.png`); its figures are the ones
in `runs/signoff.csv`. On the present machine `build/` holds run E8 and the top's
synthesis; `make gds-top` has not yet run through here.

Run T14 (a scratch build with the scripts of e8b93c4, `runs/runs.rst`) took the top from synthesis
through detailed routing with five changes for T13's misses: the spine's M5
strap ends cut back from the engines' pin edges, the shift hold exception
extended to the `clk_core` tree's clock gate enables, a driver of its own for
the `clk_core` mux's scan input, a shift-mode hold round in the ECO, and
design-rule repair in the ECO's first functional round. It carries no
violation at the engines' pin edges, and on its routed database before the
ECO the shift reset bound is met (+200.5 ps at SS against -53.1 ps), but its
detailed routing left 1,001 violations over the input memories, where T13
left 21 from nearly the same placement. T14 has no finished database and no
sign-off run.

Run T15 (a scratch build of `make gds-top` with the scripts of fa4bcf5,
`runs/runs.rst`) builds the top's clock tree with two changes: the leaf
trim's delay buffers stand at their sinks' centre, and the far sinks of a
leaf get a copy of the leaf's driver rather than a buffer one stage deeper.
On its clock tree database the arrival check meets every clock target at
both corners (`clk_core` insertion 554.3 ps and skew 73.9 ps at SS, with
placement parasitics; T14's clock tree, same check: 608.0 ps and
127.5 ps). Four trials that held back part of M6 over the input memories
from the global router lengthened the wire by 29 to 42% and missed setup
by up to 169.8 ps, so they are not kept. T15's detailed routing left 740
violations, 642 of them over the input memories below y = 132 um, where
their read-data pins leave them (`runs/rxdsp_routed_T15.png`). Its ECO
stopped after the shift round on a parasitics warning that the copies'
net names caused, since fixed (61ea559); T15 has no finished database or
sign-off. Run T17, the same scripts with that fix, repeated T15's clock tree
exactly and left 621 violations after detailed routing, 480 of them on M6
over the input memories; it was stopped in its ECO for run T18.

Run T18 (a scratch build with the scripts of d73195a, `runs/runs.rst`)
places the input memories in two facing pairs by dealer lane: memories 0
and 2, which the dealer's even lane reads, face east, and memories 1 and 3
face west, across a 30 um gap that holds the lanes' muxes and staging
(b26a200). Its detailed routing left **9 violations** (T17: 621), all on M6
at `input_memory[2]`'s pin edge, with 384,548 um of wire after 37 extra
global-routing iterations (T17: 378,309 um after 20). Its global route reads
setup -180.8 ps at SS on the `scan_in` ports into engine 3, and hold -102.6 ps
at FF, since the clock tree stage's hold repair stopped after 649 buffers
(T15: 4,857); the ECO repairs both. Its ECO first failed on the same
parasitics warning as T15's, this time from the leaf trim's delay buffers,
whose nets had their own names; the clock tree stage now names every net it
adds with `_out` and fails when a net has an instance's name (13149dd).
T18's routed database was taken on by hand with those 64 nets renamed: the
ECO's shift round put in 592 hold buffers and carried 8 violations, and the
first functional round read setup -16.3 ps at SS and hold -72.0 ps at FF on
the extracted parasitics before its repair; the ECO carried 8 violations,
and finishing read setup -5.4 ps at SS and hold +11.2 ps at FF. On T18's
final database the arrival check meets every clock target at both corners
(`clk_core` insertion 536.6 ps and skew 58.2 ps at SS). Its whole sign-off
run (`runs/rxdsp_signoff_T18.txt`) gives **SIGNOFF FAIL** with 21 checks
passed: clocks and electrical fail only because their pending rows no
longer match a miss (both are met; the rows are now removed), and the record
check because the run, made without `--record`, differs from T13's figures
in `runs/signoff.csv`. It meets the clocks, electrical rules and every
shift-mode timing check, all three open on T13;
open are routing and LVS at the 8 carried violations, static drop (2.25% on
VDD), one function-mode output setup miss (-22.7 ps on `scan_out[31]`) and
the items listed under Status (`runs/rxdsp_routed_T18.png`).

Run T19 is the top of the clean build in `build/`, taken by `make gds-top`
from synthesis to GDS with the scripts of c023856 and, from the ECO on, of
b985176, with no step by hand (`runs/runs.rst`). Its detailed routing left
**2 violations** (M6 spacing at a VDD stack pad over `input_memory[2]`),
carried through the ECO. From T19 on, the top's ECO and finishing read the
constraints on the extracted parasitics, as sign-off does
(`flow/timing_rxdsp.tcl`, b985176): the port budgets count from the register
nearest the mean clock arrival, picked when the constraints are read, and
the common scripts had read them before the parasitics, so that T18's
finishing read -5.2 ps on `scan_out[31]` where sign-off read -22.7 ps. The
ECO now sees that path and repaired 57 of 58 setup endpoints, but not it:
finishing reads **setup -84.5 ps** at SS on `scan_out[31]` (385 ps of wire
and repeaters from engine 7 to the test pins at the die's south-west corner;
every other endpoint -1.7 ps or better) and hold +11.4 ps at FF. Every clock
target is met on its final database (`clk_core` insertion 531.4 ps and skew
58.2 ps at SS). Its whole sign-off run, with `--record`
(`runs/rxdsp_signoff_T19.txt`, figures in `runs/signoff.csv`), gives
**SIGNOFF FAIL** with 23 checks passed: LVS passes, and open are the
output setup miss (-81.9 ps), the 2 violations, the drop and the mutants;
electrical fails on one pin's slew (341.1 ps against 320 ps), which had no
pending row when the run started. Run T20, a scratch trial from the power grid on, kept the
via stacks at the input memories' centres: the sign-off drop check on its
routed database reads 1.76% on VDD (T19: 2.25%), within the limit, but its
detailed routing left 12 violations, four of them at those stacks, so the
change is not committed.

![Top level after the ECO and finishing (run T19, 2 violations)](runs/rxdsp_routed_T19.png)

![Top level after routing (run T7)](runs/rxdsp_routed.png)

![Top level after detailed routing with the input memories in facing pairs (run T18, 9 violations)](runs/rxdsp_routed_T18.png)

**RTL freeze** is declared at commit 17eddce: the RTL of both levels has not
changed since. The die outline that the engines at 60% utilization give
under the floorplan rules is **376.272 x 268.920 um (101,187 um2)**, with
engines of 80.784 x 112.860 um; both outlines are goals of the sign-off
configurations.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.
Runs and their commits: E4 at 112f1e4, E5 at 83a9ed5 and E6 at 078a314 (the
clean build in `build/` on an earlier machine, E6, E7 and E8 with E5's figures;
E8 is the engine in `build/` on the present machine, at 2f2811e); T7, the top in the same
build, from its clock tree on with the scripts of 663888c, the ECO of
86d488e and the finish of cdd7864 (placed at 5f61c7d, in run T6, whose own
back end stopped at global route); the placement in `build/lead64` at
24ee93c; C1, T4 and T5 are scratch builds of the top, C1 from the working
tree between 17eddce and 112f1e4, T4 with the scripts committed in 00f8849
and T5 with the trial trunk described in `runs/runs.rst`. T10 is the top of the clean build at 7a89fcd, taken
without its ECO through finishing, GDS and sign-off in the scratch build
`/var/cache/tarqeq-T10noeco`, and with the ECO of d47aebf through the same
in the scratch build `/var/cache/tarqeq-ECO` (`runs/runs.rst`). The bench and
coverage figures come from the test command and T7's sign-off run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| converter samples accepted | at least 7,500 MS/s | 7,500 MS/s | bench `+test=workload`, test command at 17eddce |
| cycles between block starts | at most 64 | 32 | same run |
| bench runs (both levels) | all pass | 12 of 12 | run T7's whole sign-off (bench of 0bb8f28) and the test command |
| line and branch coverage | 90% | top 99.8% and 99.8%, engine 100% and 100% | run T7's whole sign-off for the top, run E6's for the engine (runs/coverage.rst) |
| mutants, engine | 85% of 30, 70% of 20 in control | 93.3%, 85% | whole sign-off run E5 |
| mutants, top | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%), 20 of 20 | `signoff run --only mutants` with the bench of 0bb8f28 (runs/function.rst) |
| frequency loop, read to splitter register | at most 12 cycles | 15 cycles | RTL assertion, checked in every bench run |
| engine size (plan) | about 26,000 instances | 34,464 placed (31,367 synthesized) | run E5 |
| top's own logic (plan) | about 17,000 instances | 23,177 logic cells synthesized; 34,431 placed with clock trees, repair and ECO | run T7 |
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
| regional gates' arrival spread, routed | 30 ps | 11.4 ps (SS), 8.7 ps (FF); 3.9 ps (SS), 3.0 ps (FF); 17.7 ps (SS), 14.8 ps (FF); 7.8 ps (SS), 5.5 ps (FF) | run T7, extracted (`make clock-arrival-top`); run T10 without its ECO; run T18, extracted (`scripts/check_clock_arrival.tcl`); run T19, extracted (the same) |
| `clk_core` insertion, routed | 600 ps | 547.2 ps (SS); 616.0 ps (SS, open), 406.7 ps (FF); 607.9 ps (SS, open), 398.0 ps (FF); 536.6 ps (SS), 359.3 ps (FF); 531.4 ps (SS), 353.6 ps (FF) | run T7, extracted; run T10 without its ECO; run T13; run T18, extracted; run T19, extracted |
| `clk_core` skew, all sinks, routed | 100 ps | 77.2 ps (SS), 60.3 ps (FF) with the divider left out as a clock source; 343 ps with it (open); 125.3 ps (SS, open) and 94.2 ps (FF) without it, 408.2 ps (SS) with it; 58.2 ps (SS), 58.3 ps (FF) without it; 58.2 ps (SS), 55.6 ps (FF) without it | run T7, extracted; flat timing; run T10 without its ECO; run T18, extracted; run T19, extracted |
| `clk_cfg` insertion, routed | 715 ps | 493.9 ps (SS); 494.0 ps (SS); 496.4 ps (SS) | run T7, extracted; run T18, extracted; run T19, extracted |
| top after routing and ECO, flow's timing | no violation, slack 0 | 0 router violations, setup +7.4 ps (SS), hold +3.3 ps (FF) | run T7 |
| top slack, sign-off | 0 | function: setup -9.5 ps (SS), hold -5.1 ps (FF); shift: hold -270 ps (SS) (open); with the ECO of d47aebf: function setup -9.2 ps (SS), hold met; shift: hold -123.9 ps (FF), output hold -139 ps (SS), recovery -62.9 ps (SS) (open); function setup -5.8 ps (SS), hold met; shift: hold -112.9 ps (FF), output hold -123.6 ps (SS), recovery -53.1 ps (SS) (open); function output setup -22.7 ps (SS) (open), every other check of both modes met; function output setup -81.9 ps (SS) (open), every other check of both modes met | run T7, whole sign-off; run T10 with its ECO, whole sign-off; run T13, whole sign-off; run T18, whole sign-off; run T19, whole sign-off |
| top static drop | 2.0% | 5.24% (VSS), 3.75% (VDD) (open); 2.47% (VDD, open), VSS within the limit; 2.47% (VDD, open); 2.25% (VDD, open); 2.25% (VDD, open); 1.76% (VDD), 1.55% (VSS) | run T7, whole sign-off; run T10 with its ECO, whole sign-off; run T13; run T18, whole sign-off; run T19, whole sign-off; run T20, routed, `--only ir` |
| top DRC, LVS | clean | LVS pass; 1,203 M6.W.2 markers (open); 105 router violations carried, LVS 12 shorts, 19 deck markers at them (open); 15 carried, LVS 2 shorts, 11 deck markers (open); 8 carried, LVS 4 shorts, 4 deck markers (open); 2 carried, LVS pass, 2 deck markers (open) | run T7, whole sign-off; run T10 with its ECO, whole sign-off; run T13, whole sign-off; run T18, whole sign-off; run T19, whole sign-off |
| flat timing | no violation | function: setup -51.0 ps (SS), hold -6.4 ps (FF); shift: hold -270 ps (open); function setup -121.7 ps (SS), hold -11.2 ps (FF); shift hold -163.9 ps (SS) (open); function setup -81.5 ps (SS), hold met; shift hold -151.6 ps (SS) (open) | `make flat-timing` on run T7; `scripts/flat_timing.sh` on run T10 without its ECO; `make flat-timing` on run T13 |
| SLVT share, all instances | at most 25% | 1.86% over the top and eight engine copies; 1.90%; 1.91% | `make vt-share` on runs E6 and T7; on E7 and T10 without its ECO; on E7 and T13 |
| power on the workload | (no limit) | 233 mW at the top, engines at 18.8 mW each | run T7, whole sign-off |
| scan chains | a flush through every chain | 4 engine chains of about 1,617 flops, 36 at the top: pass | `make scan-flush-engine`, `scan-flush-top` (runs/scan.rst) |
| four-state reset check | no control output unknown | passes | `scripts/fourstate.sh`, test command at 17eddce |
| idle power, standard cells asleep against full load | at most 15% | 5.31 mW against 220.2 mW, 2.4% (the top's own cells 4.41 against 19.23 mW, each engine 0.11 against 25.1 mW) | `make idle-power`'s runs on E6 and T7, with the gate-level delays of d9a1b0e |

## Status

Closed in this state: the specification with its derivations and the review
table; the reference model; the complete RTL of both levels at a block
length of 64; the self-checking bench (twelve runs) with coverage above 90%
at both levels; the four-state reset check; constraints of both levels in
both modes; scan insertion with a flush check of every chain, passing on
both final netlists; the engine to GDS with SIGNOFF PASS; the top to GDS,
with its clock trunk and tree to the plan, its clock nets routed first, and
every clock target met on the extracted top; the crossings of the top listed
and passing; the own checks of the targets that the sign-off command does
not measure, each with a self-test on a bad input.

Open, each listed in `signoff/pending` with its figure (run T19, whole
sign-off run in `build/` with `--record`, `runs/rxdsp_signoff_T19.txt`:
**SIGNOFF FAIL**, 23 checks passed, unless another run is named):

- Electrical rules at the top: one pin of T19 over the slew limit, 341.1 ps
  at SS against 320 ps, on an inverter that drives an engine's
  `deal_data[3]` pin alone; the ECO repairs slew in its first round only,
  before that round's rerouting. It had no pending row when the run
  started, hence FAIL rather than OPEN. T18 passed.

- Routing and DRC at the top: run T19 carries 2 router violations through
  the ECO, both M6 spacing between a VDD stack pad over `input_memory[2]`
  and two signal nets; sign-off's routing check and the kit deck (2 markers
  of M6.S.1) flag them, and LVS passes (T18: 8, with 4 LVS shorts and 4
  deck markers). With
  the input memories in facing pairs by dealer lane, detailed routing left 2
  to 9 where the old order left 621 to 1,001 (T14, T15, T17) over the
  memories' lower part.
- The broadcast registers of the four engine columns (`coef_data`,
  `ctl_start`, `ctl_offset`, `site_rst_n`) are merged by synthesis into one
  copy, which drives the pins of all eight engines, where the plan registers
  them again at each gate site. Kept apart by `keep_registers` in the T11
  trials (`runs/runs.rst`), not yet in the committed settings, because no
  top with them has been routed.
- Static drop at the top: 2.25% on VDD at `input_memory[1]` against 2.0%
  on T19 and T18; VSS is within the limit. Keeping the stacks under every M8
  strap near each input memory's centre reads 1.76% (run T20) but left 12
  router violations, four at those stacks; keeping every stack over the
  input memories read 1.67% on an earlier database and routed worse.
- Slack: function mode output setup at SS on `scan_out[31]` from engine 7,
  -81.9 ps at sign-off (-3.4 ps at TT; -84.5 ps in T19's finishing) (T18's sign-off: -22.7 ps, read then with the
  ECO's constraints taken before the parasitics); the long run from the
  die's east end to the test pins needs repeaters closer than the clock tree
  stage's 150 um or a higher layer. Every shift-mode check passed on T18.
- Flat timing (`make flat-timing` on T13): function mode setup -81.5 ps at
  SS on `scan_in[15]` into engine 3 (8 scan inputs into the engines), hold
  met; shift mode hold -151.6 ps at SS on 40 endpoints.
- The top's mutants: 25 of 30 caught against 26 needed (control 20 of 20).
  The five survivors sit on the engines' odd-sample path, which no top
  output uses (`runs/function.rst`); with the configuration's patience
  raised from 4 to 16 in a scratch copy, the command's proofs still decided
  none of them.
- The frequency loop takes 15 cycles from the last output-buffer read to the
  engines' splitter registers, against 12 in the plan.
- Both levels are well over the plan's instance estimates, within the
  locked limits.

Run T8 rebuilt the top from synthesis with the fixes for T7's misses
(`runs/runs.rst`): synthesis keeps the `cfg_phase` register apart from the
divider, the M8 straps are 0.6 um wide every 5.4 um so that no via-stack pad
on M6 is wider than 0.51 um, the clock tree stage repairs the test nets with
`scan_en` and `scan_mode` free, and the shift constraints carry the reset and
crossing exceptions of function mode, proved by `make shift-crossings`. Its
detailed routing did not converge: 23 violations remained after 46
iterations, all on M6 in the spine, where the doubled M8 pitch put twice as
many via stacks on the spine's one horizontal layer. T8 has no routed
database and no sign-off run, so every figure above still comes from T7.

Run T9 (`runs/runs.rst`) rebuilt the top with a new grid: M8 and M9, which
carry no signal, are wide (1.6 um every 5.4 um and 3.2 um every 10.8 um),
the M5 straps are wider so that each stack holds more cuts, every stack is
capped at five cut rows so that no M6 pad breaks M6.W.2 (none wider than
0.282 um on its grid database), and the spine keeps stacks under every other
M8 strap only (6 pad rows across it, 10 in T8). The clock tree stage also
buffers a leaf's far sinks (T7's clock slew miss), and the ECO aims 10 ps
above zero for hold. Global routing ended with no overflow; detailed routing
was stopped at 79 violations after nine iterations, so T9 has no routed
database or sign-off figure. A scratch trial of the same grid showed where the
spine's M6 is tightest: over the input memories, whose read buses cross
their eastern neighbours on M6. The command's drop check on T9's
global-route database still reads 3.00% (VDD) and 5.09% (VSS) at the
memories: each memory's 3 mW enters its pin at one node near the macro's
centre, and the drop lies in the few vias beside that node, not in the
wider M8 and M9 straps. Memory straps of 0.408 um paired over each macro's
centre bring the same check to 2.44% and 3.24% (c0cb00e), and every stack
kept over the coefficient and output memories to 2.44% on VDD, at the input
memories, and 1.60% on VSS (7db115d, not yet routed). Keeping every stack
over the input memories too meets the limit on both nets (1.67% and 1.54%),
but puts as many M6 pads over them as T8 had, where routing is tightest;
that grid waits for a lower M6 demand from the input memories' read buses.

Run T10 (`runs/runs.rst`) is the top of the clean build at 7a89fcd on the
committed grid (memory straps paired over each macro's centre, every stack
kept over the coefficient and output memories). Detailed routing now writes
a violation report after every iteration, stops after iteration 8 and
carries what is left on to the ECO and sign-off, where the layout checks
fail on it. T10 routed to 125 violations in 1 h 12 min, 100 of them in the
2.2 um band between the south engine row and the input memories: the placer
puts the dealer west of all four input memories, so their read buses run
west past each other under and over the memories. The ECO then stopped with
DRT-1231 (no access point for the SE pin of an unchanged scan flop in the
dealer, while the router reworked a region of carried violations), so
`make gds-top` stopped at the ECO stage (mended since, see below). T10's routed
database was taken through finishing, GDS and the whole sign-off run without
its ECO in a scratch build; its figures, listed below and in
`signoff/pending`, are the top's latest. Two floorplan variants with every
stack over all memories (input memories 22 um apart, and every memory moved
off the engines' pin clusters) routed worse than T10 and were stopped: the
next step is to hold the dealer beside the input memories' pin edges.

The top's ECO no longer stops on DRT-1231: a round whose routing finds a pin
without an access point starts again in a new session, at most
`ECO_ATTEMPTS` times (4), with the wires of that pin's cell's nets taken off
(`flow/eco_run.sh`). On T10's routed database the second attempt of round 1
routed through, with 120 violations carried (125 before). Setup at SS and
hold at FF read -21.9 ps and -16.2 ps before round 1 and -9.3 ps and
+9.7 ps after it, on extracted parasitics (T10's routed database in a scratch
build, ECO scripts of d47aebf, no sign-off run; `runs/runs.rst`). A retry within the same session had left
1,185 violations.

The T11 trials (`runs/runs.rst`) hold the dealer's registers in a box of the
spine through global placement, between the input memories placed in two
pairs whose pin edges face each other, and keep each column's broadcast
registers apart. They place the dealer between the memories and cut the
clock tree stage's hold buffers from 4,887 to 209, but all four memories'
buses then meet in the one gap, and global routing detours round it: T11
routed globally without overflow, but with 652,819 um of wire against T10's
351,789 um, after 42 extra iterations and 59 minutes (T10: 13 and 5), and
with every stack also kept over the input memories it ended with one M6
overflow. T11 was stopped before detailed routing. None of it is in the
committed settings; the placement wrapper and T11's settings are on the
branch `trial-t11` (a74b76a), its placed picture is
`runs/rxdsp_placed_T11.png` and its global-route excerpt
`runs/rxdsp_grt_T11.txt`. Run T12 held the dealer in a box east of T10's
input memories, with the coefficient memories 10 um further east to make
room (branch `trial-t12`): the placer diverged without its revert, and
stopped at an overflow of 0.25 the top placed with setup -462 ps against
T10's -71.9 ps, since the box took the centre of the spine from the
collector, carrier and coefficient writes. After these three placements of
the dealer beside the memories, it stays where the placer puts it.

The engine was rebuilt on new machines (runs E7 and E8) and signs off as
before: SIGNOFF PASS, setup +24.4 ps, hold +4.9 ps, every recorded figure
the same in both.

The RTL is unchanged since the freeze. The register kept apart from the
divider is a synthesis setting (`keep_registers` in the top's settings).

Gate-level simulation of the top failed in run T7's whole sign-off run on
the tests `sleep` and `axi_coef`, on both the synthesized and the final
netlist. The `clk_cfg` divider is a flip-flop on `clk_core`; with no delay on
any flip-flop, its `clk_cfg` edge and the new outputs of the `clk_core`
registers come in the same instant, and the `clk_cfg` registers took the
new values. With every flip-flop's output 20 ps after its edge and the
divider's after 1 ps (`[sim] delay_ps` in `signoff/rxdsp.toml`), which
matches the balanced trees and the hold that timing meets, all twelve tests
pass on both netlists (`signoff run signoff/rxdsp.toml --only gatesim`, out
`build/so_top_gatesim`, 24 of 24 runs). In scratch runs, 20 ps on every
flip-flop, the divider included, left both tests failing as before, and
shortening the divider's alone to 1 ps let `axi_coef` pass on the
synthesized netlist.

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
