Design review
=============

Rows R1 to R17 are the faults found in the plan before design work, S1 to
S6 further cases found in it later, and C1 a case that the block length of
64 brought. Each row gives the failing case, its severity, the fix that
the specification now carries, and the bench run (``+test=NAME``) or flow
run that covers it. The state of each test is in the README's results table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight lockstep engines burst 256 samples into a buffer that takes one
       word a cycle.
     - serious
     - Each engine paces its output at one sample every other cycle, and a
       static slot strap offsets the engines so that only two words complete
       together; the collector writes one and holds one.
     - the collector has one holding register by construction; the bench
       requires 32 words a dealt round in ``workload``
   * - R2
     - A fixed 15-of-16 rhythm drifts against the asynchronous converter and
       deals stale words when it stops.
     - serious
     - A round is dealt only when all of its words are written (with S4);
       otherwise the round is idle.
     - ``converter_rate``
   * - R3
     - An odd bin offset negates every other block.
     - serious
     - Every block carries its offset to the collector, and the derotator
       negates blocks whose offset and engine index are both odd.
     - ``offset_step``; model demonstration
   * - R4
     - The constant-modulus error at every sample of a 2 samples per symbol
       stream biases the update.
     - serious
     - The error is taken at symbol centres only, with zeros at the odd
       positions; the combiner uses the same phase.
     - model demonstration (convergence from a perturbed start);
       ``workload`` bit-exact against the model
   * - R5
     - The converter FIFO's halves reset apart and replay stale entries.
     - serious
     - Either reset clears both pointers through synchronizers, writes are
       dropped during either reset, and the dealer restarts.
     - ``reset_adc``, ``reset_core``
   * - R6
     - Engines reset synchronously behind gates that the reset can close.
     - serious
     - Every regional gate is held open from reset assertion until 16 cycles
       after release; minimum reset width 4 cycles.
     - ``reset_core``, ``sleep`` (core reset while asleep); four-state run
   * - R7
     - The tracker acts every round while a step takes rounds to arrive.
     - serious
     - Blocks carry their offset tag, the derotator switches when the tag
       arrives, and the tracker waits (with S5).
     - ``offset_step``
   * - R8
     - Frozen engine outputs were counted again during idle rounds.
     - serious
     - The engines and the top's datapath form one frozen datapath that only
       advances in dealt rounds; the soft-bit output register is loaded only
       on a dealt cycle with a new word.
     - ``workload`` (idle rounds occur at 7.5 GS/s), per-round word counts
   * - R9
     - One feed point per bump could not meet the top's share of IR drop.
     - serious
     - Feeds are modelled as points spread over each landing site on the M9
       straps; the straps are sized from a drop run; 2.0% top, 0.5% engine.
     - sign-off ``ir`` at both levels (not run yet)
   * - R10
     - The outline's area per instance left out scan flops.
     - serious
     - 0.135 um2 per instance, and the outline is recomputed from the trial
       synthesis with scan cells.
     - trial synthesis and floorplan runs in ``runs/``
   * - R11
     - AXI coefficient reads had no read slot in a dealt round.
     - minor
     - A read is answered from the update's read of the bin, or from a free
       slot when no round is dealt.
     - ``axi_coef``
   * - R12
     - The ``clk_cfg`` divider's reset was unsettled.
     - minor
     - The divider resets from ``s_axi_aresetn`` through a ``clk_core``
       synchronizer.
     - ``reset_core`` (AXI answers), ``reset_axi``
   * - R13
     - The bin offset had about one bin of travel.
     - minor
     - -7 to +7 bins, bins outside 0 to 64 read as zero, saturation with a
       sticky status bit.
     - ``offset_limit`` (up to +7), ``offset_down`` (down to -7)
   * - R14
     - The sleep power list left out the top's ungated tree and the
       converter side.
     - minor
     - The top's datapath gates close in sleep; both are counted.
     - idle-power run (not run yet)
   * - R15
     - The clock margin left out the derate, and the enable window was
       overstated.
     - minor
     - Budget 535 ps, 562 ps derated, 38 ps margin; about 520 ps for the
       round-start enable.
     - clock-tree and trunk runs (not run yet)
   * - R16
     - The top count left out the SRAMs' hold buffers, and the die width did
       not add up.
     - minor
     - Write masks tied high where writes are full words; outline
       recomputed.
     - top cell count after hold repair (not run yet)
   * - R17
     - The north pins barely fitted over a 12 um channel.
     - minor
     - Pins spread over about 60 um around the middle channel, crossing the
       north row on M6 and M7.
     - top pin placement; global route (not run yet)
   * - S1
     - Constant-modulus adaptation ignores phase, so a common carrier phase
       of 90 degrees cancels the Alamouti combination.
     - serious
     - A common phase loop locks the pair metric to the real axis before
       combining, and a differential loop follows the combiner; a 90-degree
       rotation common to the pair remains for the FEC framing.
     - ``phase``; model demonstration with phase noise
   * - S2
     - A pair of sign bits cannot carry zero, so every coefficient drifts.
     - serious
     - Each gradient part is -1, 0 or +1, coded on two bits, and the store
       adds zero as zero.
     - ``workload`` bit-exact against the model; the model's drift probe
       on uncorrelated input (mean change -3.6 LSB per part over 114
       updates, against about 900 with zero coded as +1)
   * - S3
     - Nothing finds which symbol starts an Alamouti pair.
     - serious
     - The pair metric is summed at both pair phases each round, and the
       pairing moves by one symbol when the other phase is clearly stronger.
     - ``phase`` (alignment shifted by one symbol)
   * - S4
     - A converter that stops mid-round lets the engines read stale words.
     - serious
     - A round starts only when all of its words (32 at a block length of
       64) are written.
     - ``converter_rate`` (converter stopped mid-traffic)
   * - S5
     - The tracker's lockout ended one round early and allowed a second
       step.
     - serious
     - The lockout holds until a complete round with the new tag has been
       read and measured.
     - ``offset_step``
   * - S6
     - An AXI coefficient access during sleep could hang the bus.
     - serious
     - The coefficient store's AXI side runs on the free clock, and a
       pending access opens its clock gate until it is answered.
     - ``sleep``
   * - C1
     - At a block length of 64, engine 0's last symbols of a round reach the
       reorder memories after a readout that starts in the collecting round
       would need them.
     - serious
     - The readout of the blocks of round r starts in round r + 5, one round
       later than at 128, and the reorder memories keep four rounds; a
       tracker decision is carried by the blocks of round r + 7
       (specification, Latency in dealt rounds).
     - ``workload`` bit-exact against the model; ``offset_step`` and
       ``offset_down`` assert the round in which the decision and the end of
       the lockout appear
