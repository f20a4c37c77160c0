First placement of both levels
==============================

Both levels were taken from synthesis through the floorplan, the power grid,
global placement, repair and detailed placement with the project's flow
(``make engine`` and ``make top``, four threads). Timing is judged at SS with
5% OCV derates and the 30 ps setup uncertainty, with ideal clocks, because no
tree exists yet.

Engine
------

Run E0 placed the first version of the engine RTL: 56,302 cells after
synthesis and 57,508 after placement, worst setup slack +7.8 ps. Most of the
size came from multipliers that the flow's ABC mapped as it liked and from
storage that kept both polarities. The RTL was then rewritten with
carry-save Booth products, one shared rotator per inverse FFT stage for both
tributaries, and delay lines that store every other stage inverted, because
the kit's flip-flops only have inverting outputs.

Run E1, on that RTL, is the engine of this state::

    standard_cells 45035   flops 11472   clock_gates 110      (synthesis)
    setup_wns_ps 45.3   setup_tns_ps 0.0   hold_wns_ps -0.9   (placement)
    cells 46042   cell_area_um2 7293.1   utilization_pct 54.5

The worst path is the eighth-turn rotator of the inverse FFT's fourth stage,
24 levels of logic with 45 ps to spare. The outline is 99.36 x 139.32 um
(1:1.40), sized so that the synthesized area with scan flops is 60.1% of the
core; without scan the placed utilization is 54.5%.

Top
---

Run T0 placed the top on the engine's views (a LEF abstract and Liberty
models at SS and FF, each written in a session of its own): 26,005 cells,
worst setup slack +3.3 ps. The die is 450.58 x 321.84 um (1.40:1), with
11.66 um channels, 9.07 um side margins and a 32.4 um spine.

Run T1 repeated it after the last RTL changes of the top (readout window,
soft-bit output, FIFO reset handshake)::

    setup_wns_ps -124.4   setup_tns_ps -124.4   hold_wns_ps 19.3
    cells 25270   slvt_pct 1.1

The one failing endpoint is the first stage of the new synchronizer that
tells the FIFO's read side that the write side has left reset. The
constraints did not yet bound that crossing, so it was timed as an ordinary
``clk_adc`` to ``clk_core`` path. The constraint was added with the other
FIFO crossings (a one-period maximum delay with latency ignored, and no hold
check); every other endpoint had at least +2.0 ps. In the rerun, T2, the worst
endpoint is a coefficient memory's write mask, 35 levels from the run flop,
at -6.0 ps, inside the -50 ps target of this stage::

    setup_wns_ps -6.0   setup_tns_ps -6.0   hold_wns_ps 20.0
    cells 25316   slvt_pct 1.1

What was not run
----------------

No clock tree, scan insertion, global or detailed routing was run, so there
is no overflow, DRC, hold after the tree, insertion or skew figure. Hold
before the tree is reported only as an indication.
