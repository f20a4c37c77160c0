Engine sizing and FFT_LENGTH
============================

The plan sets the FFT block length ``FFT_LENGTH`` after the first synthesis,
within 64 to 256, to bring the engine nearest its estimate of 26,000 placed
instances. The engine RTL was elaborated and synthesized at the three
lengths with the flow's synthesis settings (ASAP7 LVT at SS, clock gates
inferred, no scan). Only 128 is functional: at 64 and 256 the engine's port
schedule constants (the gradient window, the kept-sample delay and the
16-point error DFT) are specific to 128, so those two figures measure size
only.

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

The 128 figure is the project flow's run (``make synth-engine``, 45,035
cells, 11,472 flops, 110 clock gates); 64 and 256 are from an elaboration of
the same RTL with the same Yosys settings in a scratch build.

By the plan's rule the length nearest the estimate is 64. It is not set in
this state of the project: the top's memory organization, dealer rotation,
collector, coefficient schedule and carrier recovery, the bench cases and the
engine's schedule are written for 128, and the design was first brought to a
passing bench at 128. The reference model is already generic in the length
and passes its demonstration at 64 and 256. The change to 64 stays open in
``signoff/pending`` (key ``sizing``) with this figure.

The engine at 128 is 1.7 times the plan's estimate. Per unit (synthesized
alone): FFT 9,300, real split 5,700, splitter 4,200, equalizer 8,600, both
inverse FFTs 11,400, output store 1,300, gradient 4,000, ports and control
900. The equalizer's sixteen 12x10 products and the inverse FFT's rotators
need two to three pipeline stages each at 1 GHz, and the schedule needs
about 8,000 bits of storage (FFT delay lines, the real split's mirror stack,
the band store and the output store), so the estimate's 26,000 cannot hold
the specified arithmetic at 128. The top's own logic synthesized to 23,231
cells against its estimate of 17,000; the carrier recovery (about 14,000
cells in the first unit synthesis) is most of the difference, because the
Alamouti pair metric, the two derotations and the combining need about
twenty multipliers per symbol.
