Clock trunk and tree of the top
===============================

The trunk, the regional gates and the top's tree are built by
``flow/cts_rxdsp.tcl`` as the specification's "Clock trunk" section states,
and ``make clock-arrival-top`` measures them (``scripts/check_clock_arrival.tcl``,
one corner a session).

Run C1: first build at a block length of 64
-------------------------------------------
The figures below come from ``flow/cts_rxdsp.tcl`` on the top placed at
``FFT_LENGTH`` 64 (die 376.3 x 268.9 um), with the engine's views written by
``flow/abstract.tcl`` from the engine after ``flow/cts_rxdsp_engine.tcl``
(clock tree 162 to 203 ps at SS, 119 to 153 ps at FF). They were measured by
``make clock-arrival-top`` on ``5_cts.odb``, with wires estimated from
placement, so they are estimates until the routed database is checked. The
memories' views are typical only.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - regional gates' clock pins
     - 218.9 to 220.1
     - 141.9 to 142.7
   * - engines' flops
     - 414.8 to 459.0
     - 280.6 to 316.5
   * - top registers on ``clk_core``
     - 424.7 to 491.0
     - 258.3 to 312.4
   * - memory clock pins
     - 435.9 to 445.4
     - 265.1 to 275.0
   * - ``clk_cfg`` divider (a clock source)
     - 180.6
     - 115.5
   * - ``clk_cfg`` registers
     - 432.4 to 448.5
     - 255.0 to 264.3
   * - ``clk_adc`` registers
     - 228.8 to 243.3
     - 133.8 to 139.3

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
   * - gate spread
     - 30 ps
     - 1.2 ps
     - 0.8 ps
   * - pin to gate clock pin
     - 240 ps (budget)
     - 220.1 ps
     - 142.7 ps
   * - ``clk_core`` insertion
     - 600 ps
     - 491.0 ps
     - 316.5 ps
   * - ``clk_core`` skew
     - 100 ps
     - 76.2 ps
     - 58.2 ps
   * - ``clk_cfg`` insertion
     - 715 ps
     - 448.5 ps
     - 264.3 ps

The regional gate (ICGx4, SLVT) adds 37 ps at SS against its 30 ps budget,
and the engine's own tree, 203 ps, stays well inside its 265 ps. The skew is
set at SS by the engines' earliest flops and the top's latest registers (the
dealer's staging registers and the deal registers).

After the tree, timing at each corner in a session of its own is: setup
worst slack +4.7 ps at SS with no negative total, hold +7.6 ps at SS and
-2.2 ps at FF (total -2.8 ps), on the coefficient memories' write data, which
needs 50 ps of hold. The stage's own report reads both corners in one session
and shows hold at -68 ps, because OpenSTA then gives ``clk_cfg`` the slow
corner's latency up to the divider at FF too. Those misses on paths into
``clk_cfg`` are not real.

A trial global route of the same database (no repair after it, wires
estimated from the global routes, SS) reads the gates at 241.7 to 246.5 ps,
the engines' flops at 437.7 to 485.8 ps, the top's registers at 446.3 to
566.4 ps and ``clk_cfg`` at 469.2 ps. Insertion stays within 600 ps, but the
skew grows to 129 ps, over the 100 ps target. The latest registers are the
converter FIFO's read side, the dealer's staging registers and the deal
registers, in the west half of the top's tree. That half also carries the
buffers of five memories on its first-level net, and their long input wires
are the likely cause. The balance and the leaf trim must be repeated on the
routed wires before sign-off.

Run C1 was made in a scratch build (``/var/cache/tarqeq-build/trunk/run64d``)
from the placed top of the first placement at 64, before scan insertion, on
the views of an engine after its clock tree; its wires are placement
estimates. It is not the final database.
