Coverage
========

Line and branch coverage come from the twelve bench runs together, at both
levels, at a block length of 64 with the RTL and bench of a93811a::

    signoff run signoff/rxdsp.toml --only coverage -j 4 --out build/lead/so-cov64
    signoff run signoff/rxdsp_engine.toml --only coverage -j 4 --out build/lead/so-cov64e

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Excluded
   * - ``rxdsp``
     - 99.8% (1,722 of 1,725)
     - 99.8% (1,081 of 1,083)
     - 2 points in ``rxdsp_config``
   * - ``rxdsp_engine``
     - 100% (370 of 370)
     - 100% (158 of 158)
     - none

The bar is 90% of lines and of branches at each level. The top counts the
engine's RTL once, through its eight instances. At a block length of 128,
with the bench of 65db3bd, the top stood at 100% of lines and 99.9% of
branches and the engine at 100% of both. Coverage is part of the test
command from RTL freeze on.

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

Two places stay uncovered at 64. The collector's arm at
``rxdsp_collector.sv:227`` to ``229`` is not reached by any run at this block
length; it is listed here as a miss and not excluded. The other is the converter FIFO's read side holding a word
(``rxdsp_converter_fifo.sv:98``, ``load`` low). The input writer stalls the
FIFO only when the input memories hold three rounds that have not been
fetched. The FIFO's read side pops at most 8 samples a cycle, the engines'
rate, so a fast converter fills the FIFO and loses words there while the
input memories keep their usual fill, as the 25% overrun shows. The memories
fill only if the dealer stops fetching while the writer still accepts data,
and no run makes that happen. The arm is reachable in principle, so it is
not excluded.
