Snowbell-QAM interface
======================

This page gives what is seen at the ports and registers of ``snowbell`` and of its
``chan_group`` partition. It is complete enough to verify the block from, and where two
requests can meet on one address or resource it says what happens. Numeric behaviour of the
data path is in :doc:`datapath`.

All core logic runs on ``clk`` (115 MHz, period 8.695 ns). The APB port runs on ``pclk``
(50 MHz), which has no fixed phase to ``clk``. Every data input goes first into a register,
every output comes straight from a register, and the two resets pass their synchronisers.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - --
     - Core clock.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserts asynchronously, deasserts through a two-stage
       synchroniser.
   * - ``ts_valid``
     - in
     - clk
     - An ingress beat is present this cycle.
   * - ``ts_chan[3:0]``
     - in
     - clk
     - Channel of the beat, 0 to 11. Values 12 to 15 are dropped and counted in ``BAD_CHAN``.
   * - ``ts_sop``
     - in
     - clk
     - The beat is the first of a transport packet. Its byte in ``ts_data[31:24]`` is the
       sync byte.
   * - ``ts_data[31:0]``
     - in
     - clk
     - Four packet bytes. The earliest byte of the stream is in bits 31:24, the last in 7:0.
       A packet is 47 beats.
   * - ``ts_credit[11:0]``
     - out
     - clk
     - A one-cycle pulse on bit c gives the sender one beat credit for channel c.
   * - ``tx_data[57:0]``
     - out
     - clk
     - Two egress lanes. Lane 0 is bits 28:0 and lane 1 is bits 57:29. A lane is
       ``{valid, chan[3:0], q[11:0], i[11:0]}`` from its top bit down. With valid low the
       lane's other bits are zero.
   * - ``pclk``
     - in
     - --
     - APB clock.
   * - ``presetn``
     - in
     - async
     - APB reset, active low. Asserts asynchronously, deasserts through a two-stage
       synchroniser on ``pclk``.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - pclk
     - APB control (AMBA APB Protocol Specification, with ``pready`` and ``pslverr``; no
       ``pprot`` or ``pstrb``).
   * - ``paddr[11:0]``
     - in
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``pwdata[31:0]``
     - in
     - pclk
     - Write data.
   * - ``prdata[31:0]``
     - out
     - pclk
     - Read data, valid while ``pready`` is high in the access phase of a read.
   * - ``pready``
     - out
     - pclk
     - Ends the access phase. Low while ``presetn`` is asserted.
   * - ``pslverr``
     - out
     - pclk
     - Error response, valid with ``pready``.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Zero in function.
   * - ``test_mode``
     - in
     - static
     - Holds clock gates open and both resets inactive. Zero in function.
   * - ``scan_in[8:0]``
     - in
     - clk, pclk
     - Scan chain inputs. Chains 0 to 7 are on ``clk``, chain 8 on ``pclk``.
   * - ``scan_out[8:0]``
     - out
     - clk, pclk
     - Scan chain outputs. Chains 0 to 7 end at a lockup latch after group 3 in the RTL, and
       the top's own flops are stitched in front of the output after synthesis. Chain 8 is
       driven low in the RTL and carries the pclk flops once stitched.

Ingress
-------

A beat is accepted in every cycle in which ``ts_valid`` is high. There is no back-pressure:
the sender sends a beat for channel c only while it holds a credit for c, and each beat
spends one credit. After ``rst_n`` the sender holds no credits. Credits arrive as pulses on
``ts_credit[c]``, at most one per channel and cycle.

A beat for channel c is forwarded to the slot that owns c only when all of these hold:
``ts_chan`` is below 12, c is enabled and not being disabled, and at least one credit is
outstanding for c. Otherwise the beat is dropped. A beat for a disabled channel increments
``CH_DROP[c]``. From the cycle after a disable is accepted the channel counts as disabled,
so its beats are dropped and counted in ``CH_DROP[c]`` whether or not a credit is
outstanding. A beat for an enabled channel with no credit outstanding increments
``CH_OVER[c]`` and sets ``OVERRUN[c]``. In both cases a beat for a channel below 12 still
spends one outstanding credit when one is outstanding, so the count of credits held by the
sender stays exact across enables, disables and remaps.

The top keeps for every channel the number of credits outstanding at the sender (issued
minus beats received, 0 to 4). While c is enabled, every beat that its slot takes from its
FIFO returns one credit to c. When c is enabled, the top tops the sender up to four credits,
that is, it issues four minus the outstanding count. Credits due to one channel are issued
one per cycle.

Egress
------

The block emits one complex sample per enabled channel every eight ``clk`` cycles (one frame).
Groups 0 and 1 own the even cycles of the frame on lanes 0 and 1, groups 2 and 3 the odd
cycles. The sample of group g, slot s leaves in frame cycle 2s (g = 0, 1) or 2s + 1
(g = 2, 3), on lane g mod 2. The frame is taken from a free-running 3-bit counter that
starts at zero when ``rst_n`` is released. The latency from that counter to the lane is fixed.

``chan`` is the channel that owns the slot in the owner table (never the live map). A slot
starts to emit once its pipeline has filled after an enable (see :doc:`datapath`) and from
then on emits in every frame until it is disabled. A channel's first sample is the first
sample of the reference model for its settings. ``i`` and ``q`` are two's complement.

APB and register map
--------------------

The APB port follows the AMBA APB protocol with wait states and error response. Each access
crosses to the core by a four-phase request and acknowledge, so ``pready`` follows the setup
phase by at least four ``pclk`` cycles. An access refused because the core is in reset can
end with no wait state. An access that enables a channel takes longer, since it also writes
the slot's settings (at most 64 ``pclk`` cycles in all). The address and data of an access
are held in registers without reset, so an access is applied whole or not at all.

An access ends with ``pslverr`` high and no effect when any of these hold: the core is in
reset (``rst_n`` asserted or its release not yet synchronised), the address is not mapped
and the access is a write, the register is read-only and the access is a write, or a rule
below refuses the write. Reads of unmapped addresses return zero without error.
``pslverr`` is high only together with ``pready``, in the last cycle of an access, and low
at every other time.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5342_0001.
   * - 0x004
     - ``OVERRUN``
     - RW1C
     - Bit c is set by a beat for enabled channel c with no credit outstanding. Writing 1
       clears the bit.
   * - 0x008
     - ``BAD_CHAN``
     - RO
     - Beats with ``ts_chan`` of 12 to 15, saturating at 0xFFFF.

.. list-table:: Channel registers, channel c at 0x100 + 16c (c = 0 to 11)
   :header-rows: 1
   :widths: 12 16 8 64

   * - Offset
     - Name
     - Access
     - Content
   * - 0x0
     - ``CH_MAP``
     - RW
     - Bit 0 enable, bits 5:4 group, bits 9:8 slot. Other bits are ignored and read as zero.
       Reads give the map entry. See channel control below.
   * - 0x4
     - ``CH_STEP``
     - RW
     - NCO step, 32 bits. Values above ``STEP_MAX`` = 0xF79C_B2DE (6.952 Msym/s) are refused.
       Written only while the channel is disabled.
   * - 0x8
     - ``CH_MODE``
     - RW
     - Bits 2:0 QAM order (0 = 16, 1 = 32, 2 = 64, 3 = 128, 4 = 256; 5 to 7 refused), bit 4
       annex (0 = A, 1 = C). Other bits are ignored and read as zero. Written only while the
       channel is disabled.
   * - 0xC
     - ``CH_STATUS``
     - RO
     - Bit 0 enabled, bit 1 idle, bits 6:4 credits outstanding at the sender. The count gains
       a credit at the edge that raises its pulse on ``ts_credit`` and loses a beat one edge
       after the edge that samples it on ``ts_valid``. A read returns the count of one cycle of
       the access.

.. list-table:: Channel counters (RO, 16 bits, saturating, cleared by the core reset)
   :header-rows: 1
   :widths: 20 16 64

   * - Address
     - Name
     - Counts
   * - 0x200 + 4c
     - ``CH_DROP[c]``
     - Beats for channel c dropped while c was disabled.
   * - 0x240 + 4c
     - ``CH_OVER[c]``
     - Beats for enabled channel c dropped because no credit was outstanding.

The slot window at 0x800 to 0xBFF gives read access to every slot register of the
partitions. Group g, partition register address a (6 bits, see below) is at
0x800 + 256g + 4a. Writes to the window are refused. Reads wait for the partition's answer.

Reset values are zero except ``ID`` and the idle bit (bit 1) of ``CH_STATUS`` and of a
slot's ``STATUS``, which reads 1. After a core reset every channel is disabled and idle,
every map entry and owner entry is zero, and the settings are zero.

Channel control
---------------

Each channel has a map entry {enable, group, slot} and its own settings (``CH_STEP``,
``CH_MODE``) in the top. Each of the 16 slots has an owner entry in the top (empty, or a
channel) and an enable, its settings and its contexts in its partition. A channel is idle
when it is disabled and its slot has no owner entry for it.

Enable. A write of ``CH_MAP`` with bit 0 set to a disabled channel is accepted only when the
channel is idle and the target slot is idle and has no owner. Then the owner entry is set,
the channel's settings are copied to the slot (``MODE``, ``STEP``, ``CHANNEL``), the slot is
enabled (it clears its contexts, its interleaver filled flags and its counters before it
starts), and only then does the top start forwarding beats and top the credits up. The APB
access ends after all of this has been issued. A slot's settings are written at no other
time, so writing a disabled channel's settings never touches a live slot, and the settings
follow the channel to whatever slot it is next enabled in.

Disable. A write of ``CH_MAP`` with bit 0 clear to an enabled channel is always accepted; its
group and slot fields are ignored. From the next cycle the top drops the channel's beats
(still spending its outstanding credits) and issues it no more credits, and the slot stops
its output. The top guarantees that every beat forwarded before the disable reaches the slot
before the disable does. The slot is idle once no pool request or read return of its own is
outstanding and 15 ``clk`` cycles have passed since the disable. It then empties its FIFO and clears its contexts, and the top clears the owner
entry. The APB access of the disable ends only then, so when it ends the channel and the slot
are idle and can be enabled again. A disable takes a few tens of ``pclk`` cycles.

Other writes. A write of ``CH_MAP`` with bit 0 set to an enabled channel is accepted with no
effect when group and slot equal the map entry, and refused otherwise. A write with bit 0
clear to a disabled channel stores group and slot with no other effect. ``CH_STEP`` and
``CH_MODE`` writes to an enabled channel are refused. Since a disable ends only when the
channel is idle, software never sees a channel that is disabled but not idle.

After an enable the slot discards beats that do not carry ``ts_sop``, and takes no byte
until a ``ts_sop`` beat is at the head of its FIFO. So its stream starts with a whole packet,
and no null packet comes before the first one.

A slot whose FIFO runs dry inside a packet pads that packet with 0xFF to 188 bytes, so the
codeword closes. Since a packet is exactly 47 beats, this is found at a beat boundary. After
such an underrun the slot discards beats that do not carry ``ts_sop`` as they arrive, also
while it sends padding or a null packet. The first beat with ``ts_sop`` ends the discarding
and waits at the head of the FIFO for the next packet boundary.

At a packet boundary the slot first discards any beats without ``ts_sop`` at the head (a
packet longer than 47 beats leaves such beats) and then looks for ``ts_sop`` as after an
underrun. If the FIFO then holds no ``ts_sop`` beat, the slot inserts a null packet (sync
0x47, PID 0x1FFF, payload 0xFF). A ``ts_sop`` beat found at the head at a beat boundary inside
a packet (a packet shorter than 47 beats) ends that packet as an underrun: the beats ahead of
it have been used, the rest is padded, and the ``ts_sop`` beat waits for the boundary.

Pads, null packets and discarded beats are counted in the slot's counters, and every beat
taken from the FIFO, discarded or used, returns a credit.

Partition ports
---------------

Every partition input is registered at its edge and every output comes straight from a
register. All ports are on the edge that faces the pool.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock, reset (asynchronous assertion, released by a top register). From the
       assertion on, every valid and credit output is low.
   * - ``frame_sync``
     - in
     - High in the cycle that the partition takes as frame cycle 0.
   * - ``in_valid``, ``in_sop``, ``in_slot[1:0]``, ``in_data[31:0]``
     - in
     - One beat for slot ``in_slot``. Shared by all four partitions, with a valid each.
   * - ``in_credit[3:0]``
     - out
     - Pulse on bit s for every beat that slot s takes from its FIFO or discards as it
       arrives. Pulses that fall due in the same cycle leave one per cycle, in turn.
   * - ``out_valid``, ``out_slot[1:0]``, ``out_i[11:0]``, ``out_q[11:0]``
     - out
     - One sample of slot ``out_slot``. In local frame cycle 2s for slot s.
   * - ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr[11:0]``, ``mem_req_mask[3:0]``,
       ``mem_req_wdata[31:0]``
     - out
     - Pool request: word address, byte mask (bit n writes bits 8n+7:8n), data.
   * - ``mem_req_credit``
     - in
     - Pulse: one landing FIFO entry freed. The partition starts with four credits.
   * - ``mem_rsp_valid``, ``mem_rsp_rdata[31:0]``
     - in
     - Read data, in the order of the read requests. Writes return nothing.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration access, one at a time. ``cfg_valid`` is the partition's own, the others
       are shared.
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - out
     - Read answer, within four cycles of the read. Writes get no answer.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - Scan, as at the top (eight ``clk`` chains).

Pool protocol. The partition sends a request only while it holds a credit and at most one
per cycle. The pool serves each partition's requests in issue order, so a read issued before
a write to the same word returns the old data. Two partitions never meet on one word because
channel regions do not overlap. They can meet on one bank, and then only the wait changes.
Without contention every read returns seven cycles after its request register is loaded.

Three details of the pool and the interleaver are not seen at the top's ports, so the top
bench cannot check them:

- Which waiting partition a bank serves first. It changes only how long a read waits, never
  its data or the order of a partition's own returns, and the slot's samples do not move
  with that wait. The pool's unit test checks the order at the pool's own ports.
- Whether a bank's read enable is also high during a write. The pool registers a bank's
  read data only in the cycle after a read, so the SRAM's output after a write is never used.
- The filled flag of interleaver branch 0. Branch 0 has no delay line and its bytes go
  straight to the reorder queue, so the flag is never read.

Slot registers. ``cfg_addr[5:4]`` selects the slot and ``cfg_addr[3:0]`` the register.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Reg
     - Name
     - Access
     - Content
   * - 0
     - ``CTRL``
     - RW
     - Bit 0 enable. Writing 1 clears the slot and starts it, writing 0 stops it.
   * - 1
     - ``MODE``
     - RW
     - As ``CH_MODE``. Codes 5 to 7, which the top never writes, are stored and read back as
       written, and the slot maps them as 256-QAM.
   * - 2
     - ``STEP``
     - RW
     - As ``CH_STEP``.
   * - 3
     - ``CHANNEL``
     - RW
     - Bits 3:0, the global channel number, which selects the pool region.
   * - 4
     - ``STATUS``
     - RO
     - Bit 0 enabled, bit 1 idle (the slot is disabled, has no pool request or read return
       outstanding and has been disabled for at least 15 ``clk`` cycles, so it reads 0 while
       the slot is enabled), bit 2 emitting, bit 3 late (the interpolator found no filtered
       sample when it needed one), bit 4 overflow (a beat arrived at a full FIFO and was
       dropped without a credit). Bits 3 and 4 are sticky until the next enable.
   * - 5
     - ``PAD_COUNT``
     - RO
     - Packets padded after an underrun.
   * - 6
     - ``NULL_COUNT``
     - RO
     - Null packets inserted.
   * - 7
     - ``DISCARD_COUNT``
     - RO
     - Beats discarded while looking for ``ts_sop``.

Registers 8 to 15 read as zero. Counters are 16 bits, saturating, and cleared by the slot's
enable and by reset. The top writes ``MODE``, ``STEP`` and ``CHANNEL`` only while the slot is
disabled.

Resets
------

``rst_n`` alone. Every core register returns to its reset value: all channels disabled, all
slots idle, credits outstanding zero, counters zero. The sender must drop its credits too
(see the integration notes). APB accesses during the core reset, and until its release has
been synchronised to ``pclk``, end with ``pslverr`` and no effect. An APB access already
waiting for the core when ``rst_n`` asserts ends with ``pslverr``. The first access after the
release is served normally. Minimum length: 32 ``clk`` cycles and 4 ``pclk`` cycles, with
both clocks running. The ``clk`` cycles cover the two-stage synchroniser and the four-stage
reset pipeline to the partitions and the pool with margin. The ``pclk`` cycles are needed
because the APB bridge takes up to three ``pclk`` cycles to see the reset and withdraw a
pending request, which the core, once released, could otherwise take again.

``presetn`` alone. The APB bridge returns to idle and ``pready`` is low while ``presetn`` is
asserted. The channels keep running and the core registers keep their values. A transfer
that had reached the core is applied whole or not at all. Its APB access is not completed,
and the bridge waits for the core's acknowledge to fall before it accepts the next access.
Minimum length: 8 ``pclk`` cycles, which covers the two-stage synchroniser on ``pclk`` and
the fall of a pending request through the core's two-stage synchroniser (two ``clk`` cycles,
under one ``pclk`` cycle).

An access may start in the first ``pclk`` cycle after ``presetn`` is released. The bridge
holds ``pready`` low until its synchronisers have refilled (three ``pclk`` cycles) and then
serves the access.

Both together. The block is as after power-up once both have been released. The order of
release is free. The bridge judges an access when it starts it, and after the release of
``presetn`` it starts none until its synchronisers have refilled. So an access that begins
during ``rst_n`` in that time is served normally if the core's release has reached ``pclk``
when the bridge starts it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two partitions on one bank in one cycle
     - Round-robin arbiter per bank. Its search starts at the partition after the last one
       served, however long ago. Only the wait changes. Each partition's own requests stay
       in issue order.
   * - Read and write of one pool word by one slot
     - Served in issue order. The interleaver issues the read first and gets the old byte.
   * - Credit pulse and beat for one channel in one cycle
     - Both counted. The outstanding count gains one and loses one.
   * - APB access during ``rst_n``
     - ``pslverr``, no effect, except for an access that begins just after ``presetn`` (see
       Resets).
   * - ``rst_n`` during a pending APB access
     - The access ends with ``pslverr``. Its write is either fully applied before the reset
       or lost with the reset.
   * - ``presetn`` during a pending APB access
     - The access is not completed. The core applies it whole or not at all.
   * - Enable of a channel whose target slot is owned or not idle
     - ``pslverr``, no effect.
   * - Disable while a beat for the channel is in the top's input register
     - The beat is dropped if the disable took effect in the cycle before it reaches the
       steering stage, and forwarded otherwise. A forwarded beat lands before the slot sees
       the disable.
   * - Beat for a channel with no credit outstanding
     - Dropped, ``CH_OVER`` and ``OVERRUN`` (enabled channel) or ``CH_DROP`` (disabled).
   * - Beat for a channel during its enable sequence
     - Dropped as for a disabled channel, since forwarding starts after the slot is enabled.
   * - Settings write while a channel is enabled or still draining
     - ``pslverr``, no effect.
   * - Slot read through the window during an enable or disable
     - Served after the configuration sequence in progress. Accesses are taken one at a time.
