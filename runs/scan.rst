Scan insertion
==============

Scan is put in by ``flow/scan.tcl`` at two points of each level's flow. After
the floorplan, every ``DFFHQNx1`` to ``x3`` is rebuilt on its ``SDFHx1`` to
``x3`` twin under its own name, with ``SE`` on ``scan_en`` and ``SI`` on the
flop's own output, and every inferred clock gate gets ``scan_en`` on its test
enable. After the first global placement (without pins), the flops are
grouped by the root of their clock tree, ordered in horizontal strips
``sqrt(3A/n)`` high and cut into the level's chains, and ``scan_en`` is
buffered by location. Flops with an asynchronous reset have no scan twin. They
are exactly the synchronizer flops, which stay out of the chains.

Runs
----

Each run went from synthesis of the current RTL through placement, with the
stage scripts run directly on four threads. The engine runs come in pairs on
one netlist: with scan, and without it (the floorplan and global placement
scripts as they were before scan). Each top run placed on the views of its
scanned engine (LEF and Liberty written from its ``4_place.odb``, a session a
corner). Slack is at SS with 5% OCV and 30 ps setup uncertainty, with ideal
clocks. Runs S0, S1 and ST1 had ``FFT_LENGTH`` 128 and ran in
``/var/cache/tarqeq-build/scan/{noscan,rxdsp_engine,rxdsp}``. Runs S2, S3
and ST3 have 64, the current length, and ran in
``/var/cache/tarqeq-build/scan/len64/``.

.. list-table::
   :header-rows: 1

   * - Engine
     - S0, 128, no scan
     - S1, 128, scan
     - S2, 64, no scan
     - S3, 64, scan
   * - setup WNS after global placement (ps)
     - +62.1
     - +60.9
     - +53.1
     - +48.2
   * - setup WNS after placement (ps)
     - +57.3
     - +57.8
     - +48.3
     - +41.5
   * - hold WNS after placement (ps)
     - +0.2
     - +12.0
     - -0.2
     - +11.7
   * - cells after placement
     - 46,099
     - 46,689
     - 31,917
     - 32,201
   * - cell area (um2)
     - 7,299
     - 8,198
     - 4,835
     - 5,336
   * - utilization
     - 54.5%
     - 61.2%
     - 55.2%
     - 61.0%

Scan costs the engine 0 to 7 ps of setup slack at placement. An earlier run
of S1, before stitching buffered ``scan_en``, placed at +39.4 ps, so
differences of this size lie within the spread between placements. The cell
area grows by 10 to 12%, which the outline already allows for. The
``scan_en`` buffers (284 at 64) are the extra cells.

ST3 placed the top at a setup WNS of -559.2 ps on one endpoint, and ST1 at
-582.7 ps, TNS -1,474 ps, on ten. Every failing endpoint is a scan input in
functional mode::

    ST3  -559.2   1 scan_in[35] u_converter_fifo.entries[0][79]_reg/SI
    ST1  -582.7   1 scan_in[35] u_converter_fifo.entries[6][71]_reg/SI
    ST1  -304.1   1 scan_in[28] engine_instance[7].u_engine/scan_in[0]

The functional constraints give every ``scan_in`` port 500 ps on
``clk_core``. Chain 35 starts on a ``clk_adc`` flop, so its input is timed as
a ``clk_core`` to ``clk_adc`` path, and the engine chains' inputs cross the
die from the test pins at the southwest to the engines' pins in the spine.
The scan ports carry data only in shift mode, whose constraints time them at
100 MHz. The worst functional path of ST3 is +1.2 ps, a coefficient memory's
read to write data.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops (S3, ST3)
     - Parity
   * - engine
     - 0
     - ``clk_core`` (port ``clk``)
     - 1,616
     - 0
   * - engine
     - 1, 2, 3
     - ``clk_core`` (port ``clk``)
     - 1,617 each
     - 1
   * - top
     - 0 to 31
     - through the engines, 4e to 4e+3 in engine e
     - as the engine's
     - as the engine's
   * - top
     - 32, 33
     - ``clk_core``
     - 1,703 each
     - 1
   * - top
     - 34
     - ``clk_cfg``
     - 202
     - 0
   * - top
     - 35
     - ``clk_adc``
     - 1,031
     - 1

Parity 1 means that a chain returns its data inverted, because every
``SDFH`` has only ``QN``. Each build folder holds the table as
``scan_chains.txt``, with the first and last flop of each chain. The engine
has 6,467 scan flops (11,472 at 128, four chains of 2,868) and no other flop.
The top has 4,639 scan flops and leaves out 30 flops with an asynchronous
reset, both stages of its 15 reset and data synchronizers
(``reports/scan_swap.txt``). The ``scan_en`` tree has 272 and 12 buffers at
the engine, 196 and 9 at the top.

Shift constraints
-----------------

The first shift check of the stitched engine (S1), with ``scan_en`` held at
1 on the port, found 2,377 scan flops unclocked::

    scan_shift: Warning: There are 2378 unconstrained endpoints.
    scan_shift: 11472 scan flops, 2377 of their pins unclocked or unconstrained
    scan_shift:   band_write_position[1]_reg/SI

These are the flops behind clock gates. With ``SE`` at 1 the kit's clock gate
model enables its conditional ``CLK`` to ``GCLK`` arc, which has only a
falling edge, and OpenSTA then disables the unconditional arc that carries
the rising edge (``report_edges`` shows it "Disabled by constant"). The top
had 6,640 unconstrained endpoints for the same reason. The shift constraints
now hold ``scan_en`` at 1 on the scan flops' ``SE`` pins and leave the gates'
test enables free. ``make scan-shift-engine`` and ``make scan-shift-top``
then found every scan flop timed, in S1 and ST1 as in S3 and ST3::

    S3   scan_shift: 6467 scan flops, 0 of their pins unclocked or unconstrained
    S3   scan_shift: setup WNS 4631.5 ps, hold WNS 11.7 ps
    ST3  scan_shift: 4639 scan flops, 0 of their pins unclocked or unconstrained
    ST3  scan_shift: setup WNS 4083.9 ps, hold WNS 24.6 ps

The sign-off command's early run on S1's ``4_1_global.odb`` (both modes,
``--out /var/cache/tarqeq-build/scan/so-early-engine``) agrees::

    PASS  constrained  19 of 19 items passed, 46 s
    PASS  sdc          20 of 20 items passed, 46 s

So do its early runs of the top on ST3's ``4_1_global.odb`` (with the engine
views of ``build/rxdsp_engine``) and on the top's synthesized netlist, which
has no scan flop yet (``so-early-top-st3`` and ``so-early-top`` in the same
folder).

The unbuffered ``scan_en`` net (11,582 loads at the engine) gave the gates'
test enables 22 ns of delay, because repair leaves alone a net that the
functional constraints hold constant. Stitching now builds the ``scan_en``
tree by location, each ``BUFx4`` at the centre of at most 24 loads.

In functional mode the chains are timed as well, because ``scan_en`` at 0
leaves the scan flops' ``SI`` checks in place, so the flow's hold repair at
1 GHz also covers every step of a chain.

Flush
-----

``scripts/scan_flush.sh`` shifts ``0011`` repeated for n bits, n zeros, a
single one and n zeros into every chain of length n, with ``scan_en`` and
``scan_mode`` at 1, and checks each bit that leaves the chain after exactly
n cycles against the recorded parity. The cells come from the kit's Liberty
through Yosys, the clock gates from a latch model, and flops start at random
values, so an undriven bit shows as wrong data. At the top, each engine is a
model of its own four chains, with the lengths of the engine's chain table
(the engines' own netlists are checked by the engine's flush).

.. list-table::
   :header-rows: 1

   * - Command
     - Netlist
     - Result
   * - ``make scan-flush-engine``
     - S3 and S1, ``4_place.odb``
     - SCAN FLUSH PASS 4 chains
   * - ``make scan-flush-selftest``
     - S3 and S1, with one flop taken out of a chain
     - SCAN FLUSH FAIL 1 of 4 chains broken, so the target passes
   * - ``make scan-flush-top``
     - ST3 and ST1, ``4_place.odb``
     - SCAN FLUSH PASS 36 chains

The broken chain was found at once. In S3, chain 3 had 4,042 of 4,852 bits
wrong, the first at cycle 1,617, the first one checked: one flop shorter, the
chain returned its data a cycle early and with the other parity. Each
command ran with ``BUILD`` set to the run's folder and ``-o`` on the stage
databases, so that make did not rebuild them. At 64 the engine's flush took
about 80 seconds, most of it in Verilator, the top's 50 and the self-test
two minutes.

The top was also built with the eight engines as S1's netlist in place of
the models. Verilator was still in its front end after 7 to 12 minutes in
each of three tries (module inlining as usual, none at all, and the engine
alone kept as one module), so those runs were stopped and the check keeps
the models.

What was not run
----------------

No clock tree exists yet, so shift hold with a propagated clock, and the
hold buffers that it will need, are not known. The functional constraints of
the top's scan ports were not changed here, so ST1 and ST3 fail setup on
them. Crossings cannot be judged before a final netlist exists.
