Coverage
========

Line and branch coverage come from the twelve bench runs together, at both
levels, with the bench at 65db3bd::

    signoff run signoff/rxdsp.toml --only coverage -j 4 --out build/bench/top_cov
    signoff run signoff/rxdsp_engine.toml --only coverage -j 4 --out build/bench/engine_cov

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Excluded
   * - ``rxdsp``
     - 100% (1,716 of 1,716)
     - 99.9% (1,079 of 1,080)
     - 2 points in ``rxdsp_config``
   * - ``rxdsp_engine``
     - 100% (366 of 366)
     - 100% (158 of 158)
     - none

The bar is 90% of lines and of branches at each level. The top counts the
engine's RTL once, through its eight instances. Before the additions below
the top stood at 100% of lines and 99.7% of branches (1,079 of 1,082), and
the engine at 100% of both.

Both runs fail only on the pending rows ``rxdsp:coverage`` and
``rxdsp_engine:coverage`` in ``signoff/pending``, under which nothing fails
any more (``nothing fails under the pending row rxdsp:coverage: remove the
row``). Those rows must be removed.

Exclusion
---------

``rxdsp_config`` waits in its release state until ``coef_ack`` is low. The
coefficient store drops ``coef_ack`` in the ``clk_core`` cycle after
``coef_req`` falls, and ``clk_cfg`` is ``clk_core`` divided by 2, so the next
``clk_cfg`` edge always finds it low and the arm that waits is never taken.
No input changes that timing, so the line is excluded in
``signoff/rxdsp.toml`` with this reason.

Added stimulus
--------------

* ``axi_coef`` ends with ``sb_shift`` 0 for two rounds and checks that every
  soft value that the model gives as 2 or more at ``sb_shift`` 4 saturates
  to 7 or -8. This reaches the soft-bit rounding without a rounding offset.
* ``reset_adc`` ends with the converter 25% fast for 30 rounds, beyond the
  engines' 8 samples a cycle. It checks that a round is dealt in every round
  and that the output decodes again after the gap, skipping no more words
  than the converter ran ahead.

Uncovered
---------

One arm stays uncovered: the converter FIFO's read side holding a word
(``rxdsp_converter_fifo.sv:98``, ``load`` low). The input writer stalls the
FIFO only when the input memories hold three rounds that have not been
fetched. The FIFO's read side pops at most 8 samples a cycle, the engines'
rate, so a fast converter fills the FIFO and loses words there while the
input memories keep their usual fill, as the 25% overrun shows. The memories
fill only if the dealer stops fetching while the writer still accepts data,
and no run makes that happen. The arm is reachable in principle, so it is
not excluded.
