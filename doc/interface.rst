Interface
=========

This page gives what is seen at the ports and registers of ``rxdsp`` and of
its engine ``rxdsp_engine``, fully enough to verify the block from. The
processing itself is defined in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_adc``
     - in
     - 1
     -
     - 468.75 MHz converter clock
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - converter-side reset, active low
   * - ``adc_data``
     - in
     - 128
     - ``clk_adc``
     - sixteen 8-bit samples, sample i in bits ``8i+7:8i``, sample 0 first in time
   * - ``fec_data``
     - out
     - 16
     - ``clk_core``
     - four 4-bit soft bits of one Alamouti pair
   * - ``fec_valid``
     - out
     - 1
     - ``clk_core``
     - ``fec_data`` holds a new word in this cycle
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``cfg_phase``
     - out
     - 1
     - ``clk_core``
     - high in the ``clk_core`` cycle that starts with a ``clk_cfg`` rising edge
   * - ``sleep_req``
     - in
     - 1
     - ``clk_core``
     - request to sleep, held high for the sleep
   * - ``sleep_ack``
     - out
     - 1
     - ``clk_core``
     - the block is asleep
   * - ``clk_scan``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static, ``clk_scan``
     - test mode select and shift enable; both 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - ``clk_scan``
     - chains 4e to 4e+3 through engine e, 32 and 33 ``clk_core``, 34 ``clk_cfg``, 35 ``clk_adc``

The AXI ports are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. They are synchronous to ``clk_cfg``,
which is made on the block. A master clocked by ``clk_core`` must therefore
sample the outputs and change the inputs only at the end of a cycle in which
``cfg_phase`` was low, which is a ``clk_cfg`` rising edge, and the transfers
happen at those edges. The constraints time the AXI ports on ``clk_cfg``, so
each direction has one ``clk_cfg`` period (2 ns), 800 ps of it outside the
block, and the hold side counts from the same edge.

Engine ports
------------

Every engine port is registered inside the engine. The timing of each port
is the schedule table of the specification.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - gated ``clk_core`` (``clk_scan`` in shift)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered on entry
   * - ``deal_data``
     - in
     - 16
     - two samples, the earlier in bits 7:0
   * - ``ctl_start``
     - in
     - 1
     - first cycle of a block
   * - ``ctl_offset``
     - in
     - 3
     - bin offset of the block, -3 to +3, taken with ``ctl_start``
   * - ``ctl_slot``
     - in
     - 2
     - static output slot, ``e mod 4``
   * - ``ctl_radius``
     - in
     - 16
     - ``cma_radius``, static while running
   * - ``coef_data``
     - in
     - 80
     - 10-bit parts of ``hxx, hxy, hyx, hyy`` for one bin, re then im, from bit 0
   * - ``out_data``
     - out
     - 16
     - one output sample, Q in 15:8, I in 7:0
   * - ``out_offset``
     - out
     - 3
     - bin offset the sample's block was split with
   * - ``out_valid``
     - out
     - 1
     - ``out_data`` holds a sample
   * - ``grad_data``
     - out
     - 16
     - gradient signs of one bin, 2 bits a part (00 zero, 01 +1, 11 -1)
   * - ``grad_valid``
     - out
     - 1
     - ``grad_data`` holds a bin
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and four chains

Soft-bit stream
---------------

Each word holds four signed 4-bit soft values ``{b2.im, b2.re, b1.im,
b1.re}`` from bit 15 down, where ``b1`` and ``b2`` are the two symbols of one
Alamouti pair. A positive value means that bit is more likely 0. Words come in
time order, at most one per cycle and 16 per dealt round in steady state.
``fec_valid`` is high for exactly one cycle per word; there is no back
pressure.

Registers
---------

Every register is 32 bits wide and word aligned. Bits not listed read 0 and
ignore writes. ``wstrb`` is ignored: every write is a full word. An address
outside the map reads 0 and ignores writes. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``id``
     - RO
     - 0x52584453
     - identification
   * - 0x004
     - ``control``
     - RW
     - 0
     - 0 ``enable``: the dealer may deal; while 0 converter data is dropped
   * - 0x008
     - ``status``
     - RO, W1C
     - 0
     - 0 ``asleep``; 1 ``offset_limit`` (sticky, write 1 to clear); 2
       ``step_lockout``; 11:8 current bin offset (signed, -3 to +3)
   * - 0x00C
     - ``cma_radius``
     - RW
     - 2048
     - 15:0 ``R`` of the error sign
   * - 0x010
     - ``mu_shift``
     - RW
     - 1
     - 2:0 update step shift
   * - 0x014
     - ``kp_shift``
     - RW
     - 12
     - 4:0 common phase loop, proportional shift
   * - 0x018
     - ``ki_shift``
     - RW
     - 4
     - 4:0 common phase loop, integral shift
   * - 0x01C
     - ``kd_shift``
     - RW
     - 6
     - 4:0 differential phase loop shift
   * - 0x020
     - ``sb_shift``
     - RW
     - 4
     - 2:0 soft-bit scaling shift
   * - 0x024
     - ``offset``
     - RW
     - 0
     - 2:0 signed (-3 to +3); a write sets the bin offset at the next round
       boundary and is the value loaded by ``rst_core_n``; a read returns the
       value written
   * - 0x028
     - ``freq_init``
     - RW
     - 0
     - 19:0 signed; loaded into ``nu`` by ``rst_core_n``
   * - 0x02C
     - ``track_threshold``
     - RW
     - 73728
     - 19:0 frequency tracker threshold (9/16 of a bin, ``2^17`` a bin)
   * - 0x030
     - ``dealt_rounds``
     - RO
     - 0
     - 31:0 rounds dealt since ``rst_core_n``
   * - 0x034
     - ``idle_rounds``
     - RO
     - 0
     - 31:0 round boundaries without a deal since ``rst_core_n``, counted
       while ``enable`` is 1 and the block is neither asleep nor entering
       sleep
   * - 0x400 to 0x4FC
     - ``coef``
     - RW
     - none
     - bin ``j`` (0 to 15) at ``0x400 + 16 j``, then ``hxx, hxy, hyx, hyy`` at
       steps of 4; 10:0 re, 26:16 im (both signed), 31 hold

The loop shift reset values are those the reference model was tuned with.
Registers reset with ``s_axi_aresetn``; ``dealt_rounds``, ``idle_rounds`` and
the status bits (``asleep``, ``offset_limit``, ``step_lockout`` and the
current offset) are core-side values that only ``rst_core_n`` resets. The
coefficient memory is not reset and must be written before ``enable`` is set.

A new value of ``mu_shift``, ``kp_shift``, ``ki_shift``, ``kd_shift``,
``sb_shift`` or ``track_threshold``, written or returned to its reset value by
``s_axi_aresetn`` while rounds are dealt, is not aligned to a round. The loop
shifts and ``sb_shift`` take effect from a later symbol, so ``sb_shift`` can
change between ``b1`` and ``b2`` of one word; ``mu_shift`` takes effect from a
later update and ``track_threshold`` from a later decision. The engines read
``cma_radius`` throughout each block, so write it only while ``enable`` is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write accepted in the same cycle
     - the write is done first, so a read of the same address returns the new
       value. Otherwise accesses are done in the order they are accepted; a
       read accepted before a write returns the old value
   * - AXI write of a coefficient and the update of the same bin in one round
     - the written value stands; if the update had not yet read the bin in
       this round, that coefficient is left out of this update only
   * - AXI read of a coefficient in a dealt round
     - answered from the update's read of that bin, within one round
   * - AXI read or write of a coefficient while no round is dealt (idle round,
       ``enable`` low, asleep)
     - answered from a free memory slot; in sleep the store's clock gate opens
       for it
   * - AXI access during ``s_axi_aresetn``
     - not accepted; all ready outputs are low
   * - AXI register access during ``rst_core_n`` alone
     - answered normally
   * - AXI coefficient access during ``rst_core_n``
     - waits until the core reset has ended, then is answered
   * - ``sleep_req`` rising during an idle round
     - the block sleeps at the next round boundary, as from a dealt round
   * - ``sleep_req`` falling before ``sleep_ack`` rises
     - the sleep completes, ``sleep_ack`` pulses for at least one cycle, then
       the block restarts
   * - offset written over AXI while a tracker step is pending or a decision
       is due
     - the lockout clears at once, a decision taken before the dealer has
       taken the written value is dropped, and the written value is dealt
       from the next round boundary (the one after if the write reaches the
       tracker in the last two cycles before it)
   * - tracker step while blocks with the old offset are in flight
     - those blocks keep their tag, and the derotator switches at the first
       symbol with the new tag
   * - converter word arriving during ``rst_adc_n``, ``rst_core_n``, sleep or
       with ``enable`` low
     - dropped
