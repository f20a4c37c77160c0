Function: bench and mutants
===========================

The self-checking bench (``tb/rxdsp_tb.sv``) was written from the
specification and the interface description, and checks the design against
the reference model's cases in ``tests/cases/``. The engine is tested where
it stands, through the top's bench, as all eight instances.

Bench
-----

``signoff run --only lock,design,bench`` at both levels passes every run:
``workload``, ``reset_core``, ``reset_adc``, ``reset_axi``, ``sleep``,
``converter_rate``, ``offset_step``, ``offset_limit``, ``offset_down``,
``axi_coef``, ``phase`` and ``offset_write``. The workload prints::

    FIGURE input_msps 7500
    FIGURE block_cycles 64

The first integrated build took over 20 minutes to compile, because
Verilator inlined every test task into one coroutine of 300,000 lines and
the twiddle tables were evaluated as functions at run time rather than as
constants. Each test now runs as a process of its own, AXI transfers run in
two agent processes, and the tables are elaboration constants: the bench
builds in about a minute.

The first full runs failed in every test: the last five soft words of each
round left only in the next dealt round, so they stayed in the frozen
datapath at the end of the data and appeared after a restart. The readout
window was moved earlier (round ``r + 4`` cycle 52 to ``r + 5`` cycle 51) so
that the carrier's ten-cycle pipeline empties within the round, and the
soft-bit output drops leftovers of discarded rounds. The bench then passed.

The bench takes every size from the design package ``rxdsp_pkg``: the round
length, soft and converter words per round, the coefficient count and
address range, the offset limit and the windows of its stream checks. It
fails a case whose ``info.txt`` was written for another ``FFT_LENGTH``.

Later phases added to existing runs, with no new run:

* ``reset_adc`` ends with the converter 25% fast for 30 rounds, beyond the
  engines' 8 samples a cycle. A round is dealt in every round, and the
  output decodes again after the gap. The FIFO's read side pops at most 8
  samples a cycle, the engines' rate, so the FIFO fills and drops converter
  words while the input memories keep their usual fill: in the run the
  output skips 161 converter words where the converter ran 168 words ahead
  of the rounds dealt.
* ``axi_coef`` ends with ``sb_shift`` 0, where every soft value saturates,
  and then checks the order of accesses with ``enable`` low (see the last
  two rows of Checks added).
* The tracker runs read the status after every readout round (see below).
* ``offset_down`` brings up a second case, ``offset_down_odd``, once its
  own case has ended (see Survivors of the draw at 64).
* ``phase`` brings up a second case, ``restart``, once its own case has
  ended, and restarts the block by ``enable`` part way through it with the
  output compared bit-exact on both sides (see A restart within a case).

With the bench at 65db3bd, ``signoff run --only design,bench`` passes every
run at both levels (``build/bench/top_bench`` and ``build/bench/engine_bench``,
``bench_cycles`` 14,098). The twelve runs take 6.8 s of simulation together
(``rtl_simulation_s``), against the limit of 40 s.

The run ``reset_core`` failed with 7 of 20 Verilator seeds (6, 7, 8, 13,
14, 15 and 19; sign-off runs seed 1), on the RTL before and after 5ca74b0
alike: ``soft word 876 (0x10f1) decodes to 0010``, 15 words after the bench
had locked following the core reset in an idle round. The seed sets only the
bench's random wait before the mid-traffic reset, and so the converter word
at which the later restart begins; the initial values of unreset registers
play no part (``+verilator+rand+reset`` 0, 1 and 2 fail alike). The case's
``freq_init`` is 0 while its carrier sits 0.02 bin away, so after each
``rst_core_n`` the common loop pulls ``nu`` in again, and for some restart
words four clean rounds are followed by rounds in which the residual phase
makes combining cancel. The words after the reset, fed with the memories'
coefficients to the reference model started as on ``rst_core_n``, matched
the RTL's output word for word in all 32 reset phases, and the model's
first wrong word after lock was the bench's. The fault was the bench's: it
tried lock 58 words after the restart, a length taken from the case's
initial acquisition. After a core reset it now tries lock only from the word
at which the case's own acquisition converges; all twenty seeds then pass,
and every other run passes with seeds 2 to 5.

The bench's AXI4-Lite master acts at the ``clk_cfg`` rising edges, as the
interface description asks of a master on ``clk_core``: it takes the
slave's outputs in the cycle that ends with the edge, counts the transfers
of that edge, and changes its inputs one ``clk_core`` cycle later. Until
then it took the outputs in the cycle after the edge and changed its inputs
one cycle ahead of the next edge, a master in the older relation. The
slave's order and latency checks of ``axi_coef`` read the same cycle
differences in both (a register write between two reads answered 8
cycles after its acceptance, a coefficient write among 40 reads 10 cycles
after), and ``signoff run --only design,bench`` passes every run at both
levels.

Mutants
-------

At a block length of 64
~~~~~~~~~~~~~~~~~~~~~~~

With the design at 64 and the bench of a93811a (register reset values, the
offset field's width and the readout lag taken from the block length),
``signoff run --only design,bench`` passes all twelve runs at both levels
(``build/lead/so-bench64b``) and the workload prints ``FIGURE input_msps
7500`` and ``FIGURE block_cycles 32``. The engine's mutants pass
(``build/lead/so-mut64e``). The top's draw (``build/lead/so-mut64b``)::

    signoff run signoff/rxdsp.toml --only mutants -j 4 --out build/lead/so-mut64b

catches 24 of 30 over all modules (80%, bar 85%) and 19 of 20 in control
logic (95%, bar 70%). Five survivors are the odd-sample paths described
below. The sixth, ``eng_gradient.sv:170``, sticks bit 11 of ``margin`` at 0
in ``margin != 0``; it changes the result only when the margin is exactly
2048, which no run reaches. The control survivor, ``rxdsp_tracker.sv:96``,
sticks bit 0 of the offset at 0 in the downward step, which shows only on a
downward step from an odd offset; the cases at 64 step down from even
offsets only. Both want better tests and are listed as open.

Survivors of the draw at 64
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both survivors above now fail a run, with the RTL unchanged.

The margin of the error sign is ``R - I^2 - Q^2`` (specification, Gradient).
At the reset radius of 2048, a margin of exactly 2048 needs a centre of zero,
whose ``csgn3`` is zero, so the error is zero whichever sign the margin
takes. The mutant ``eng_gradient.sv:170`` therefore cannot change an output
while ``cma_radius`` is 2048, and every case used that value. A margin of 2048
at a centre other than zero needs ``R = 2048 + I^2 + Q^2``. The equalizer
moves the median of ``I^2 + Q^2`` towards ``R``, so this margin lies in the
lower tail of the centres, and only the lattice points on one circle reach
it. The new case ``offset_down_odd`` sets ``cma_radius`` to 7573, which puts
the margin at ``I^2 + Q^2 = 5525``. That value is the sum of two squares in
48 ways ((±74, ±7), (±73, ±14), (±71, ±22), (±70, ±25), (±62, ±41), (±55,
±50) and their swaps). Over its 300 dealt rounds the model counts 30 centres
at the margin, listed by round in the case's ``info.txt``; the generator
fails a case that asks for the margin and reaches none of it. The mutant
sits in one engine. A scratch run of the reference model, with the error
zeroed at the margin in one engine at a time, changes the soft-bit stream
within its first 1,227 words for each of the eight engines (engine 2, the
drawn instance, at word 527), so a draw in another engine is caught as well.

The same case starts the tracker at the odd offset -1, with the carrier 1.7
bins below the band centre, so it steps down to -2 at the end of the readout
of round 1. A step down from an odd offset only clears bit 0, which
``rxdsp_tracker.sv:96`` holds at 0, so the mutant steps to -3.

The ``offset_down`` run brings up ``offset_down_odd`` as a second case once
its own case has ended. The bench returns to its starting state, applies all
three resets again and runs the case to its end with the checks of every
tracker run: each soft word bit-exact against the model, the status after
every readout round against the model's tracker, and one downward step with
its lockout. It first checks that the case steps down once from an odd
offset. The bench keeps its twelve runs.

Each mutant was put into a scratch copy of the RTL outside the repository
(``build/mut/rtl_margin2``, ``rtl_margin`` and ``rtl_offset``) and run with
the bench and cases of d5997f1:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``offset_down``
     - other eleven runs
   * - as written
     - pass
     - pass
   * - ``eng_gradient.sv:170`` in engine 2 only
     - soft word 527 of the second case is 0x889c, expected 0x88ac
     - pass
   * - ``eng_gradient.sv:170`` in all eight engines
     - soft word 183 of the second case is 0x44a9, expected 0x44b9
     - pass
   * - ``rxdsp_tracker.sv:96``
     - status after the readout of round 1: bin offset moved from -1 to -3
       in one step
     - pass

The tracker mutant is stopped by the step check of that status read, which
runs before the comparison with the model's tracker in the same read.

The top's draw with the bench and cases of d5997f1::

    signoff run signoff/rxdsp.toml --only mutants -j 4 --out build/mut/top_mutants

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``so-mut64b``)
     - After (``build/mut/top_mutants``)
     - Bar
   * - all modules
     - 24 of 30 (80%)
     - 25 of 30 (83.3%)
     - 26 of 30 (85%)
   * - control logic
     - 19 of 20 (95%)
     - 20 of 20 (100%)
     - 14 of 20 (70%)

Both mutants are caught by ``offset_down``. The five survivors left are the
odd-sample paths of the inverse FFT and the output store described under the
block length of 128, so the all-modules bar stays unmet at 64 as well.

With the same bench, ``signoff run --only design,bench`` passes all twelve
runs at both levels (``build/mut/top_bench`` and ``build/mut/engine_bench``).
``offset_down`` now takes 14,444 cycles, and the twelve runs take 2.3 s of
simulation together (``rtl_simulation_s``, limit 40 s). Coverage is unchanged
(``build/mut/top_coverage`` and ``build/mut/engine_coverage``): the top
reaches 99.8% of lines (1,722 of 1,725) and of branches (1,081 of 1,083), and
the engine 100% of both.

At a block length of 128
~~~~~~~~~~~~~~~~~~~~~~~~

The engine's draw (30 over all modules and 20 in control logic) passes. The
top's draw, with the bench at 65db3bd::

    signoff run signoff/rxdsp.toml --only mutants -j 4 --out build/bench/top_mutants2

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 26 of 30 (85%)
   * - control logic
     - 18 of 20 (90%)
     - 20 of 20 (100%)
     - 14 of 20 (70%)

The two control survivors of the first draw are now caught:

* ``rxdsp_config.sv:247``, the write decode of ``kp_shift`` inverted. The
  mutated register takes the write data whenever the address latch holds its
  address and no register write starts, so a correct write lands one cycle
  late and looks right. It shows when a later write's data arrives ahead of
  its address, while the latch still holds ``kp_shift``'s address. The
  register map check of the ``workload`` run now writes every setting with
  the data channel two to four ``clk_cfg`` cycles ahead of the address and
  then behind it, and reads back both registers involved. The mutant fails
  it (``register 0x014 reads 0x0000000c, expected 0x00000013``).
* ``rxdsp_tracker.sv:58``, the downward decision taken in every cycle except
  the one that ends the round. It then compares ``nu`` before the last
  symbol of the round, which differs only when that symbol's loop correction
  carries ``nu`` across the threshold. The new case ``offset_edge`` sets
  ``track_threshold`` so that exactly this happens at the end of the readout
  of round 28 (``nu`` is -36,304 before the last symbol and -36,320 after it,
  against 36,304), and the ``offset_write`` run now uses it. The status poll
  now follows the soft-word stream: after the last word of each readout round
  it compares ``offset``, ``step_lockout`` and ``offset_limit`` with the
  model's tracker after that round's decision, in every tracker run. The
  mutant fails ``offset_write`` (``status after the readout of round 28:
  offset -2, step_lockout 0, offset_limit 0; the model has -3, 1, 0``).

The five survivors of the all-modules draw lie in the engines' inverse FFT
(the first stage's difference branch, its rotator, Booth rows and twiddle
table) and in the output store's entry for an odd sample. Those paths feed
only the odd kept samples. The collector drops odd samples, and the gradient
uses only the symbol centres, so no value of these paths reaches an output of
the top, and no test at the top can catch them. This is a reading of the RTL,
not a proof: the command's proof did not finish on a design of this size. The
top's all-modules bar therefore stays unmet at 25 of 30, and the top's mutant
check stays open in ``signoff/pending``.

A restart within a case
~~~~~~~~~~~~~~~~~~~~~~~

The runs that restart the block in traffic (``reset_core``, ``reset_adc``,
``reset_axi``, ``sleep``) stop comparing words with the model at the
restart, and after it only decode the output against the transmitted bits
at any quarter turn. The fault that removes the assignment of
``restart_start`` in ``rxdsp_round_control.sv`` passes all of them:
``read_keep`` and ``sym_valid`` in the collector are then not cleared at the
first dealt round after a restart, so the two symbols that were in flight at
the boundary after the last dealt round (``t = 10`` and 11 of the readout
that had begun) go through the carrier after the restart. ``phi`` advances
by two more symbols, and the carrier takes the loop corrections of two more
pairs. The soft-bit output drops the words that they make, and the loops
pull the phase in again, so the output still decodes.

The reference model makes a restart other than ``rst_core_n`` as the
specification describes it (Restart and discard): ``RxDsp.restart()`` passes
the first ten symbols of the readout that had begun through the carrier and
drops the rest and their words, drops the loop corrections that would fall
due after the dropped symbols, starts the pairing, the pair metrics and the
stream index again with ``phi``, ``nu`` and ``psi`` kept, and returns the
coefficient store to the gradients that it had added by the last dealt
round (up to five rounds before it), discarding those still on their way. The
generator's case ``restart`` has a carrier 0.3 bins off, so that ``nu``
is about 39,300 and two more symbols turn ``phi`` by about 27 degrees, and
coefficients from a perturbed start that adapt on both sides of the restart.
Its ``info.txt`` gives the restart: the bench stops the converter before word
640, the first of dealt round 40, checks that the 40 rounds before it are
dealt, clears ``enable``, runs the converter with zeros on the bus until its
side has seen ``enable`` low, stops it, sets ``enable`` and starts the
converter with word 640 after two edges that carry no data, as at the
bring-up. All 800 words of the case, 528 before the restart and 272 after
it, are compared bit-exact; the decoding against the bits is not used after
the restart.

Results with the bench built by Verilator outside the sign-off command, on
scratch copies of the repository outside it:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``phase``
     - other eleven runs
   * - as written
     - pass
     - pass
   * - the assignment of ``restart_start`` removed
     - soft word 528 is 0x3e2c, expected 0x4e3c (the first word after the
       restart)
     - pass
   * - bench that reads ``dealt_rounds`` as soon as the converter stops
     - 39 rounds dealt from the 40 complete rounds before the converter
       stopped
     - not run
   * - case whose ``info.txt`` gives the restart word as ``many``
     - unreadable restart word
     - not run
   * - case whose ``info.txt`` leaves out the words before the restart
     - the restart without both its converter word and the words before it
     - not run

Two scratch copies of the model, each with one part of the restart made
otherwise, give a case whose words differ from the committed case from word
528 on: one that makes the loop corrections not yet due after the restart
(each after as many further symbols as it still had to wait), and one that
leaves the coefficient store with every update made by the last dealt round.
The bit-exact comparison therefore also holds the RTL to both of these parts
of the specification.

``make test-function`` with this bench (``build/signoff/rxdsp.function`` and
``build/signoff/rxdsp_engine.function``) passes lock, design, bench and
coverage at both levels and the engine's mutants. The top's mutants stay at
25 of 30 (control 20 of 20) with the same five survivors, and its coverage
at 99.8% of lines and of branches. The ``phase`` run takes 7,680 cycles,
and the twelve runs take 2.4 s of simulation together (``rtl_simulation_s``
2.355, limit 40 s).
At gate level, ``signoff run --only gatesim`` with this bench passes at both
levels on runs E10 and T28 (``runs/runs.rst``), the case ``restart``
bit-exact in every ``phase`` run on the synthesized and final netlists.

Checks added
------------

Every check below was seen to fail once, on the mutant named, on a wrong
expected value in a scratch copy of the bench, or on the RTL before the
commit that mends the fault it covers: ``signoff run --only design,bench``
with the bench of this table on the RTL before 5ca74b0 fails in exactly
these four runs, and so do seeds 2, 3, 11 and 29 of the same runs.
The last two rows were seen to fail in ``axi_coef`` run alone (seed 1) on
the RTL of a44f36a with the bench of 76bf672, and to pass on 08cbdad.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Seen to fail on
   * - case written for the package's ``FFT_LENGTH``
     - every run
     - the bench at 64 against the cases at 128
   * - status after every readout round against the model
     - ``offset_step``, ``offset_limit``, ``offset_down``, ``offset_write``
     - mutant ``rxdsp_tracker.sv:58``; a wrong ``step_lockout``
   * - status before the first tracker decision
     - the same four
     - a wrong offset
   * - status poll early enough to judge
     - the same four
     - a margin of more than a round
   * - registers written with the channels apart
     - ``workload``
     - mutant ``rxdsp_config.sv:247``
   * - a round dealt every round while the converter runs ahead
     - ``reset_adc``
     - a bound three rounds higher
   * - words skipped after an overrun within the converter's excess
     - ``reset_adc``
     - a bound 50 words lower
   * - every soft value saturates with ``sb_shift`` 0
     - ``axi_coef``
     - a wrong saturated value
   * - second case ``offset_down_odd``, bit-exact and with the status after
       every readout round
     - ``offset_down``
     - mutants ``eng_gradient.sv:170`` and ``rxdsp_tracker.sv:96``
   * - the second case steps down once from an odd offset
     - ``offset_down``
     - a copy of the case that lists the step as -1 to -3
   * - a case that asks for the margin of 2048 reaches it (generator)
     - ``offset_down_odd``
     - the case at ``cma_radius`` 2048
   * - second case ``restart``, bit-exact on both sides of a restart by
       ``enable`` with the carrier state kept
     - ``phase``
     - the assignment of ``restart_start`` in ``rxdsp_round_control.sv``
       removed
   * - the rounds before the case's restart are dealt before ``enable`` is
       cleared
     - ``phase``
     - a bench that reads ``dealt_rounds`` as soon as the converter stops
   * - a case's restart is readable and complete in its ``info.txt``
     - ``phase``
     - a restart word of ``many``; the words before the restart left out
   * - status unchanged over ``s_axi_aresetn`` with offsets 3 and -2
       written once since the last ``s_axi_aresetn``
     - ``reset_axi``
     - the RTL before 5ca74b0 (status 0x00000000 after the reset,
       0x00000300 before)
   * - status unchanged over ``s_axi_aresetn`` with the tracker at the
       limit, before and after one write that clears ``offset_limit``
     - ``offset_limit``
     - the RTL before 5ca74b0 (0x00000000 after, 0x00000302 before)
   * - a written offset reads back, with ``step_lockout`` clear, in every
       status read whose data leaves within 26 cycles of the write, over 32
       writes swept across the round with every decision beyond the
       threshold
     - ``offset_write``
     - the RTL before 5ca74b0 (22 of 32 writes replaced by a step, 5 of
       them before the first status read)
   * - a coefficient read queued between 20 writes and 20 more, two
       outstanding, returns the last write before it within 40 cycles
     - ``axi_coef``
     - the RTL before 5ca74b0 (the value of the write after it, 128 cycles
       after acceptance)
   * - a register read taken after a write of the same register that
       waits behind an open coefficient read, or behind a coefficient read
       held by ``rready`` low, returns the written value (``kp_shift``,
       ``ki_shift``, ``kd_shift``); a read taken before the write returns the
       old value
     - ``axi_coef``
     - the RTL before 08cbdad (``kp_shift`` read back as 0x0000000c after
       its write of 0x00000010; 4 of 6 cases fail)
   * - a coefficient write queued between 20 back-to-back coefficient reads
       and 20 more is answered within 64 cycles of its acceptance, reads
       taken before it return the old value and reads taken after it the
       new one
     - ``axi_coef``
     - the RTL before 08cbdad (answered 130 cycles after acceptance, after
       all 20 later reads; the five later reads of the written coefficient
       returned the old value)

Reset values
------------

The read-back found that the register file reset ``mu_shift``, ``kp_shift``
and ``ki_shift`` to 0, 9 and 3, the values of an earlier register table,
while the table and the model say 1, 12 and 4. The RTL and the bench now
follow the table.
