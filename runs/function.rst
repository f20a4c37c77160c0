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

Mutants
-------

The engine's draw (30 over all modules and 20 in control logic) passes. The
top's draw caught 25 of 30 (83.3%, the bar is 85%) and 18 of 20 in control
logic::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors of the first draw lie in the rotator, twiddle table and
difference path of the inverse FFT's first shared stage, and in an output
store entry of an odd sample. In a decimation-in-frequency transform the
first stage's difference branch feeds only odd outputs, so they reach only
the odd kept samples, which the collector drops
because nothing downstream uses them, so no output of the top can show them;
this is a reading of the RTL, not a proof, and the tool's proof did not
finish on a design of this size. The two control survivors are the
tracker's downward step decision and a write decode of ``kp_shift``. A
twelfth run (``offset_down``, a step down to -7 with the sticky bit) and a
read-back of every configuration register were added for them; both pass
and were seen to fail on a wrong expectation, but neither mutant was caught,
most likely because the mutated decision lands one cycle later inside the
same slot, and because the bench's master keeps the address and data on the
bus after the handshake; neither explanation has been checked. The top's mutant check stays open in ``signoff/pending``.

Reset values
------------

The read-back found that the register file reset ``mu_shift``, ``kp_shift``
and ``ki_shift`` to 0, 9 and 3, the values of an earlier register table,
while the table and the model say 1, 12 and 4. The RTL and the bench now
follow the table.
