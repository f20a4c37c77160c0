Engine sizing and FFT_LENGTH
============================

The plan sets the FFT block length ``FFT_LENGTH`` after the first synthesis,
within 64 to 256, to bring the engine nearest its estimate of 26,000 placed
instances. The engine RTL was first synthesized at the three lengths with the
flow's synthesis settings (ASAP7 LVT at SS, clock gates inferred, no scan),
when only 128 was functional, so the 64 and 256 figures of that first pass
measured size only.

.. list-table::
   :header-rows: 1

   * - FFT_LENGTH
     - Engine cells
     - Distance from 26,000
   * - 64
     - 32,100
     - 6,100
   * - 128
     - 45,035
     - 19,035
   * - 256
     - 65,300
     - 39,300

By the plan's rule the length is 64, and the design is now set to it. The RTL
of both levels takes every size and schedule constant from ``FFT_LENGTH`` in
``rxdsp_pkg``, the reference model follows the same schedule, and the bench
cases were regenerated at 64. The change is the block length only: all eight
engines, all eight memories and every top unit remain. Three choices follow
from the shorter round and are derived in the specification:

- The input memories keep four rounds as before, which at 32 words a round
  leaves their upper halves unused. The coefficient memories keep one word per
  band bin, 16 of their 32 words.
- The engine's output starts two cycles later in its round, because the
  16-point inverse FFT delivers its kept samples three cycles after the output
  store's window.
- The readout of a round starts one round later (readout lag 6 dealt rounds,
  offset lag 7), because engine 0's last symbols reach the reorder memories
  after a readout in the collecting round would need them. The reorder
  memories, which hold two rounds each at 64, keep four rounds.

The frequency loop stays at 15 cycles: its count is set by the round boundary
and the carrier's ten-cycle pipeline, not by the round length.

Synthesis at 64
---------------

``make synth-engine synth-top`` with the build folder outside the checkout,
at the commit that set the length (``synth_summary.py`` lines):

.. code-block:: text

   rxdsp_engine: standard_cells 31166  flops 6467  clock_gates 56  cell_area_um2 4773.9
   rxdsp:        standard_cells 23227  flops 4669  clock_gates 51  cell_area_um2 3306.5
                 macro fakeregfile_32x46 2  fakeregfile_64x64 6  rxdsp_engine 8

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 128
     - Cells at 64
     - Estimate
   * - engine
     - 45,035 (11,472 flops, 110 clock gates)
     - 31,166 (6,467 flops, 56 clock gates)
     - 26,000
   * - top, own logic
     - 23,231
     - 23,227
     - 17,000

The first 64 figure came from RTL whose schedule constants were still those
of 128, so the two differ by about 900 cells. The engine is 1.2 times the
estimate: the equalizer's sixteen 12x10 products and the rotators need two to
three pipeline stages each at 1 GHz whatever the length, and only the delay
lines, stores and stage count shrink with it. The top's own logic does not
depend on the length; the carrier recovery (about 14,000 cells in the first
unit synthesis) is most of its excess over the estimate, because the Alamouti
pair metric, the two derotations and the combining need about twenty
multipliers per symbol. Placement has not been rerun at 64, so the placed
figures elsewhere in ``runs/`` are those of 128.
