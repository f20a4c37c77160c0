Own checks
==========

Four targets of the specification are not measured by the sign-off command:
timing across the engine boundary, idle power, the SLVT share over both
levels, and the routed layers, utilization and channels. Each has a short
script of its own and a make target in ``mk/checks.mk``. Every script prints
what it read and its figures, and exits non-zero on a miss or when an input
is missing. ``make own-checks`` runs them on the final databases with the
project's other own checks, and ``make own-checks-selftest`` feeds each one a
bad input and expects it to fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Fails on
   * - ``flat-timing``
     - ``scripts/flat_timing.sh``, ``scripts/flat_timing.tcl`` (sta)
     - ``layout/final.v`` and ``parasitics/CORNER.spef`` of the whole
       sign-off runs of both levels, the kit's Liberty at SS and FF, the
       top's SDC of each mode
     - a missing file, an unlinked cell, a loaded net without parasitics, a
       register without a clock, negative setup or hold slack, clk_core skew
       over 100 ps, insertion over 600 ps (clk_core) or 715 ps (clk_cfg)
   * - ``idle-power``
     - ``scripts/idle_power.toml``, ``scripts/idle_power.py``
     - sign-off's power check of each level in a sleep window and a full-load
       window of the bench
     - standard-cell power asleep above 15% of full load, or a power check
       that did not pass
   * - ``vt-share``
     - ``scripts/count_vt.tcl``
     - the final databases of both levels
     - more than 25% SLVT instances
   * - ``check-layout``
     - ``scripts/check_layout.tcl``
     - the final database of each level
     - an unrouted net, a signal above M5 (engine) or M7 (top), a clock trunk
       below 90% on M6 and M7, a supply net without M8 and M9 straps, a
       channel wider than 12 um

The final databases are ``build/LEVEL/6_final.odb`` by default. Set
``LAYOUT_STAGE`` to check another stage, and ``SIGNOFF_RUNS`` to name the
folder that holds the whole sign-off runs (``build/signoff`` by default).

Flat timing
-----------

The top is timed by the engine's Liberty model, so its own run sees neither
the paths inside an engine nor the true clock arrival at the engine's
registers. ``flat_timing.tcl`` reads both final netlists, links the top with
each of the eight engine instances replaced by the engine's netlist, reads
the top's SPEF once and the engine's SPEF once per instance
(``read_spef -path``), and then the top's SDC with clocks propagated. One sta
session covers one mode and one corner, so that no corner's latency leaks
into another. It reports:

* setup and hold over the flat design, and the worst endpoints;
* the worst paths across the boundary, top register to engine register and
  back;
* the clock arrival at every register and memory clock pin, by clock and by
  level (the top and each engine), the skew over all sinks of each clock
  (midpoint of early and late arrival) and the latest arrival.

To find the boundary paths, the script follows each engine pin through nets
and logic to the registers and memory pins that it reaches, and keeps the
worst path into each of them where that path starts on the other level. A
search with ``-through`` the boundary pins gave the same figures with ideal
clocks, but with propagated clocks its first search had not ended after
nine minutes. The endpoint search takes seconds.

A placed database has no clock tree, so you time it with ideal clocks
(last argument ``ideal``), and skew and insertion delay are not measured.
To time placed databases, write their netlists without taps and fill in a
scratch session (``write_verilog -remove_cells``) and pass ``none`` or
estimated parasitics for the SPEF::

    scripts/flat_timing.sh TOP.v ENGINE.v TOP.spef ENGINE.spef REPORTS ideal

Estimate them with the clocks propagated (``set_propagated_clock`` before
``estimate_parasitics -placement -spef_file``), or the clock nets are left
out and the check stops on nets without parasitics.

Two runs timed placed databases with parasitics from
``estimate_parasitics -placement`` and ideal clocks. Run F1 took the placed
top of run T2 and the placed engine of run E1 at ``FFT_LENGTH`` 128 (copies
in ``/var/cache/tarqeq-build/checks/rxdsp`` and ``rxdsp_engine``) and linked
393,660 cells, 368,336 of them in the eight engines. Run F2 took both levels
placed at ``FFT_LENGTH`` 64 (copies in
``/var/cache/tarqeq-build/checks/fft64``) and linked 280,449 cells, 255,336
in the engines. Both corners of a mode, side by side, took about a minute
(``/var/cache/tarqeq-build/checks/fft64/flat_final``). From F2::

    flat: func_SS: setup WNS -1.2 ps, TNS -1.2 ps, 1 failing endpoints
    flat: func_FF: hold WNS -17.7 ps, TNS -330.6 ps, 41 failing endpoints
    flat: FAIL

.. list-table::
   :header-rows: 1

   * - Run
     - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Into the engines, setup / hold (ps)
     - Out of the engines, setup / hold (ps)
   * - F1
     - func, SS
     - -6.0
     - +20.0
     - +404.3 / +67.0
     - +680.1 / +54.2
   * - F1
     - func, FF
     - +255.8
     - -16.0
     - +531.5 / +27.1
     - +793.1 / +24.5
   * - F1
     - shift, SS
     - +3967.9
     - +20.0
     - +9404.3 / +67.0
     - +9680.1 / +54.2
   * - F1
     - shift, FF
     - +4001.4
     - -16.0
     - +9531.5 / +27.1
     - +9793.1 / +24.5
   * - F2
     - func, SS
     - -1.2
     - +17.8
     - +410.2 / +66.1
     - +693.9 / +61.1
   * - F2
     - func, FF
     - +272.0
     - -17.7
     - +521.6 / +26.9
     - +800.0 / +24.1
   * - F2
     - shift, SS
     - +4182.3
     - +17.8
     - +9410.2 / +66.1
     - +9693.9 / +61.1
   * - F2
     - shift, FF
     - +4217.7
     - -17.7
     - +9521.6 / +26.9
     - +9800.0 / +24.1

In both runs the setup miss at SS is the top's own worst path, a
coefficient memory's write mask from a column's run flop. In F1 it equals
the top's placement report (-6.0 ps). The hold misses at FF are the input
memories' address and read-enable pins, which have had no hold repair yet.
Paths across the boundary keep at least 404 ps of setup and 24 ps of hold,
and no register is left without a clock in either mode. Without parasitics
the F1 netlists give +38.2 ps of setup and +4.1 ps of hold at SS in func
mode.

Run F3 is the first with clock trees at both levels, in func mode only: a
top after its trunk and tree (``5_cts.odb`` of a trial trunk run at 128,
built against a quick engine view) and the engine after its tree, hold
repair and detailed routing (the flow's first routed engine at 128), both
copied to ``/var/cache/tarqeq-build/checks/cts128``. Parasitics are again
estimated from placement. OpenROAD's estimate names the inner nodes of a net
after the net, and where a clock buffer has the same name as its output net
(``clk_leaf_delay_*``), sta reads those nodes as that buffer's pins, so 294
of the top's clock nets stay without parasitics. The check fails there, as
it should. The figures below come from a scratch copy of the script that
goes on past that stop, and are indicative only. A session took about four
minutes::

    flat: setup WNS -64.9 ps, TNS -841.4 ps, 49 failing endpoints
    flat: hold WNS -96.1 ps, TNS -2754.0 ps, 193 failing endpoints
    flat: clk_core at top: 3457 sinks, arrival 219.3 to 632.4 ps, latest 680.1 ps
    flat: clk_core at engine_instance[0].u_engine: 11472 sinks, arrival 499.6 to 534.4 ps, latest 578.0 ps
    flat: clk_core skew 413.1 ps (cfg_phase_reg/CLK to u_carrier.combine_third_reg/CLK), insertion 680.1 ps at u_carrier.combine_third_reg/CLK

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core at the top (ps)
     - clk_core in the engines (ps)
     - Skew (ps)
     - Latest (ps)
     - Into the engines, setup / hold (ps)
     - Out of the engines, setup / hold (ps)
   * - SS
     - 219.3 to 632.4
     - 498.8 to 536.2
     - 413.1
     - 680.1
     - +170.7 / +187.6
     - +614.4 / -30.7
   * - FF
     - 165.3 to 456.4
     - 365.4 to 402.9
     - 291.1
     - 489.8
     - +437.8 / +37.9
     - +714.5 / -9.1

The eight engines agree within 3 ps, and each spans about 35 ps. The top's
registers spread over 413 ps, so the skew and the insertion delay both miss
(100 ps and 600 ps). Hold also fails on paths from the engines' output
registers to the gate-site registers in the spine, a pair that neither
level's own run times. The top in this run was balanced to a quick engine
view rather than to this engine, so these misses show what the check finds,
not the design's state.

Idle power
----------

The idle-power target compares standard-cell power asleep with full load.
Sign-off's own power check already simulates the bench on the final netlist,
reads the extracted parasitics and reports standard-cell and macro power
apart, so the check reuses it: ``scripts/idle_power.toml`` includes a level's
sign-off configuration and only moves the power window
(``power.workload``, ``power.from_ns``, ``power.to_ns``). ``make idle-power``
runs it for each level in two windows:

* asleep: run ``test=sleep`` from ``FIGURE sleep_from_ns`` to
  ``FIGURE sleep_to_ns``;
* full load: run ``test=workload`` from ``FIGURE load_from_ns`` to
  ``FIGURE load_to_ns``.

``idle_power.py`` then takes each run's power less its macro power (the
SRAMs at 3 mW each and, at the top, the engines as blocks), adds the engine
level's figure once for each engine instance in the top's netlist, and fails
above 15%. The engine level's power comes from its instance
``engine_instance[0]`` in the top's bench. The engines run in lockstep, so
that instance stands for all eight.

The sleep window starts one round after ``sleep_ack`` rises, when the
regional gates and the datapath clock gates are closed, and lasts at least
1,024 cycles, with the converter at its nominal rate and no AXI access or
reset inside. That length covers about 480 ``clk_adc`` and 512 ``clk_cfg``
cycles, so the random converter data and the three clock phases average
out. The full-load window is the steady state between the two round-counter
reads of the workload run, without configuration, fill and lock.

The bench does not print these windows yet. At ``FFT_LENGTH`` 128 its sleep
run was asleep for 186 cycles (cycle 4864 to 5050), of which only 128 passed
without an AXI access or a reset, and it marks them only by notes in cycles.
The bench needs the four ``FIGURE`` lines above, inside its existing twelve
runs. Until they are printed and the final databases exist,
``make idle-power`` fails, and no idle-power figure exists.

SLVT share
----------

``count_vt.tcl`` reads both databases in one OpenROAD session, counts each
level's standard cells by flavour (taps, fill and decap apart), and counts
the engine once for each of its instances at the top. On the placed
databases at ``FFT_LENGTH`` 64 (those of run F2)::

    vt: rxdsp: 24373 LVT, 448 RVT, 284 SLVT, 0 other cells, 11036 taps and fill
    vt: rxdsp_engine: 31804 LVT, 113 RVT, 0 SLVT, 0 other cells, 1438 taps and fill
    vt: 284 SLVT of 280441 cells (rxdsp and 8 copies of rxdsp_engine), 0.10%, limit 25%

At 128 (runs T2 and E1) it was 273 of 393,652, 0.07%. With the engine
after its clock tree, hold repair and detailed routing (``5_2_route.odb`` of
the flow's first routed engine at 128, copied to
``/var/cache/tarqeq-build/checks/routed``) in place of the placed one, the
engine holds 1,105 SLVT cells, mostly its clock buffers, and the share is
9,113 of 421,988, 2.16%. The top in that count is still the placed one.

The share will grow once the clock trees (SLVT buffers in the engine) and
the repairs after them are in.

Routed layout
-------------

``check_layout.tcl`` decodes every signal and clock net's wires and sums
their length by layer, so it needs a routed database. A placed one fails
with every net unrouted. On the engine it reports the utilization after
routing (logic cells over the core, taps and fill apart) beside the 60% of
the floorplan. This figure has no limit, since growth after the floorplan
is expected. On the top it checks:

* the channels between neighbouring engines of each row, from the placed
  engine instances;
* the clock trunk: the nets from the ``clk_core`` pin through the root mux
  and its repeaters to the eight regional gates (the clock gates whose
  output reaches an engine). At least 90% of their wire must lie on M6 and
  M7, and the rest is the via stacks and stubs at the repeaters' and gates'
  pins;
* M8 and M9 straps on every supply net, with the wire on each layer listed.

The routed engine at 128 (the same ``5_2_route.odb``) passes in 12 seconds::

    layout: 49410 signal nets, wire length in um by layer: M1 0, M2 52075, M3 89819, M4 14289, M5 7139
    layout: pass routed, 0 of 49410 nets without wires
    layout: pass signal layers, highest M5 (net _01104_), limit M5
    layout: engine core 97.63 x 137.16 um, logic cells 7787.3 um2, utilization 58.2%, 58.5% with taps and fill, 60% at the floorplan

The utilization after routing stays under the floorplan's 60% because the
floorplan counts every flop at its scan twin's area, and no scan is inserted
in this database.

On the placed tops at 128 and 64 the channels are 11.66 um (pass), all
eight regional gates are found, and the trunk is still two unbuffered nets
with no wire. The supply nets have straps on M8 and M9. Their M6 wire (5.5 mm a net at
64) is only the landing pads of the via stacks down to M5, each under 2 um
long (3,748 on VDD), so M6 holds no supply strap beside the trunk.

Self-test
---------

``make own-checks-selftest`` passed, each check failing on its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - flat timing
     - the top's netlist in place of the engine's
     - ``flat: FAIL unlinked cells`` (eight engine instances unlinked)
   * - idle power
     - sign-off reports at 23% of full load
     - ``idle: FAIL idle power above 15% of full load``
   * - SLVT share
     - the placed engine with every cell swapped to SLVT
     - ``vt: FAIL SLVT share above 25.0%`` (93.64%)
   * - layout
     - the placed top
     - ``layout: FAIL routed, 26210 of 26210 nets without wires``

Flat timing has also failed on real figures (run F1), and on estimated
parasitics that leave the clock nets without parasitics
(``flat: FAIL nets without parasitics``).

Runs on final databases
-----------------------

Since run T7 every check above has run on the final databases of both
levels and their whole sign-off runs. The latest figures (run T24a with E9)
are in the README's table, each with the run that gave it, and
``runs/runs.rst`` gives those of every run.

Shift-mode crossings
--------------------

The shift constraints drop hold from the ``clk_cfg`` and ``clk_adc`` trees,
which take ``clk_scan`` ahead of the trunk in shift, to the ``clk_core``
registers and to the enables of the ``clk_core`` tree's clock gates (a gate
whose clock pin neither ``scan_cfg`` nor ``scan_adc`` reaches). Every clock
gate's test enable is on ``scan_en``, which holds the gate open in shift
whatever its enable; run T13's sign-off read shift hold at -112.9 ps at FF on
four such enables (``u_config.coef_addr`` into a gate), which the exception
did not yet cover. ``make shift-crossings`` proves that the exception is safe
in two steps.
``scripts/prove_scan_select.py`` evaluates the next state of every scan flop
in the kit's Liberty files over each value of D and SI with SE at 1, and
fails where D changes it (72 cells in 9 files pass).
``scripts/check_shift_crossings.tcl`` then reads the top's database with the
shift constraints, lists the endpoints of every path that the exception
covers, and fails on any endpoint that shift captures: a port, a scan input,
a clock pin, or a clock gate's enable whose test enable is not on
``scan_en``. It also fails on any scan flop whose SE is not on ``scan_en``.
Engine data inputs are accepted on the engine's own shift constraints, which
are not read here.

On run T8's clock tree database the check passes with 515 endpoints. Its
self-test in ``make own-checks-selftest`` joins a ``clk_core`` scan flop's
scan input to a ``clk_cfg`` register and must fail, which it does
(``engine_column[0].u_column.deal_data_north[0]_reg/SI``). A second
self-test moves the test enable of a ``clk_core`` clock gate that a covered
path ends at from ``scan_en`` to ``scan_mode`` and must fail. The scan-select
proof must fail on a copy of the RVT SS Liberty whose scan flops pass D with
SE at 1, which it does (8 cases). The check has not run on a routed top.
