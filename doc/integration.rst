Snowbell-QAM integration notes
==============================

Snowbell-QAM is delivered as one hard block, ``snowbell``, with four placed copies of the
``chan_group`` partition and eight SRAM banks inside. The stream processor sends it transport
packets and takes credits back, and the upconverter takes its samples. This page gives what
the chip needs to connect, clock, reset, test and power the block. Port and register
behaviour is specified in :doc:`interface`.

Sender rules
------------

The ingress has no back-pressure. Flow control is by credit, one beat per credit, for each
channel on its own. The sender must keep these rules:

- After ``rst_n`` is released the sender holds no credits. When ``rst_n`` asserts it drops
  every credit it holds, and it sends nothing while ``rst_n`` is asserted.
- A one-cycle pulse on ``ts_credit[c]`` gives one credit for channel c, and every beat for
  channel c spends one. A beat for c is sent only while a credit for c is held. The block
  never has more than four credits out for a channel.
- A packet is 47 beats, the first marked with ``ts_sop``, with the earliest byte in
  ``ts_data[31:24]``. Beats of different channels may interleave beat by beat, but the beats
  of one channel come in stream order.

So after a core reset no channel has credits until software enables it. At the enable the
block tops the channel up to four credits, one pulse per cycle, and from then on returns one
credit for every beat that the slot takes. When a channel is disabled the block stops issuing
credits for it. Credits that the sender still holds stay valid. Beats sent on them are dropped
and counted in ``CH_DROP``, and at the next enable the block tops the channel up to four again.
A beat sent without a credit is dropped and counted in ``CH_OVER``, and ``ts_chan`` values of
12 to 15 are dropped and counted in ``BAD_CHAN``.

At 6.952 Msym/s and 256-QAM a channel takes one beat every 71.8 cycles. A slot holds up to
four beats, so when a credit leaves the block the slot still has about three beats, or
215 cycles, of data. The block's own registers take about ten cycles of that loop (estimate),
so a sender that answers every credit within about 200 cycles never starves a running channel.

The start of a stream needs more. After an enable the slot fills its byte stages, filter and
interpolator faster than the channel rate, so the sender should hold part of the stream when it
enables a channel and send on every credit from the first one. The bench's sender starts each
stream eight beats ahead of its 71.8-cycle schedule and passes every run. A sender held exactly
to the channel rate from the enable lets the slot run dry inside the first packet, which is
then padded (the bench with ``+lead=0`` shows this). Other backlogs were not tried.

Egress
------

``tx_data`` carries two lanes in every cycle. There is no back-pressure, so the upconverter
takes every cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Lane 0
     - Lane 1
     - Field
   * - 28
     - 57
     - ``valid``
   * - 27:24
     - 56:53
     - ``chan``, the channel number 0 to 11
   * - 23:12
     - 52:41
     - ``q``, two's complement
   * - 11:0
     - 40:29
     - ``i``, two's complement

With ``valid`` low the rest of the lane is zero. Each enabled channel gives one sample every
eight cycles, always on the same lane and in the same cycle of the block's frame, so every
channel delivers 14.375 MS/s. The lanes are busy 75% of the time with all twelve channels on.
The receiver sorts samples by ``chan`` and needs to know nothing of the frame.

Pins
----

Every wide bus is on the north edge, in the order that the neighbours have frozen, bit 0 at
the west end. The 108 pins are on Metal4 at a pitch of 8.16 um, centred over the middle of the
die, pin n (from 1) at x = 1,151.04 + 8.16 (n - 1) um.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 20 26 54

   * - Pins
     - x (um)
     - Ports
   * - 1 to 32
     - 1,151.04 to 1,404.00
     - ``ts_data[0]`` to ``ts_data[31]``
   * - 33 to 36
     - 1,412.16 to 1,436.64
     - ``ts_chan[0]`` to ``ts_chan[3]``
   * - 37, 38
     - 1,444.80, 1,452.96
     - ``ts_sop``, ``ts_valid``
   * - 39 to 50
     - 1,461.12 to 1,550.88
     - ``ts_credit[0]`` to ``ts_credit[11]``
   * - 51 to 108
     - 1,559.04 to 2,024.16
     - ``tx_data[0]`` to ``tx_data[57]``

The other 105 pins are on the west edge, in the 34 um mouth of the channel between groups 0
and 2, which runs from 975.24 to 1,009.26 um above the south edge. They alternate between
Metal3 and Metal5, two pins per 0.42 um step, from 1,003.38 um down to 981.54 um. From north to
south they are:

.. list-table:: West edge, north to south
   :header-rows: 1
   :widths: 20 80

   * - Pins
     - Ports
   * - 1 to 83
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[0]`` to
       ``paddr[11]``, ``pwdata[0]`` to ``pwdata[31]``, ``prdata[0]`` to ``prdata[31]``,
       ``pready``, ``pslverr``
   * - 84 to 92
     - ``scan_out[8]`` to ``scan_out[0]``
   * - 93 to 95
     - ``test_mode``, ``scan_en``, ``clk``
   * - 96
     - ``rst_n``
   * - 97 to 105
     - ``scan_in[0]`` to ``scan_in[8]``

Odd-numbered west pins are on Metal3 and even-numbered ones on Metal5, and pins 2m - 1 and 2m
share a height. The hand-off LEF gives the layer and shape of every pin and is the reference.

Port timing
-----------

The block's SDC sets every budget against the mean clock arrival at the block's registers. An
input budget is the time after the clock edge within which the chip delivers the input at the
pin. An output budget is the time that the chip may take from the pin to its own register.
Every minimum delay is zero, so the block fixes its own hold at its pins.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``ts_data``, ``ts_chan``, ``ts_sop``, ``ts_valid`` (in)
     - ``clk``
     - 3.5 ns
     - 10 ns
   * - ``ts_credit`` (out)
     - ``clk``
     - 3.5 ns
     - 10 ns
   * - ``tx_data`` (out)
     - ``clk``
     - 3.9 ns
     - 10 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` (in), ``prdata``, ``pready``,
       ``pslverr`` (out)
     - ``pclk``
     - 10 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - ``clk``
     - 2.174 ns (25%)
     - 10 ns
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``pclk``
     - 5 ns (25%)
     - 10 ns
   * - ``rst_n``, ``presetn`` (in)
     - none
     - 8.0 ns to the synchronisers and the flops they reset, no hold check
     - 10 ns on ``clk`` and ``pclk``

In ``shift`` both clocks are 40 ns and every port has 25% of the period. The budgets assume an
``sg13g2_buf_4`` driving every input and 10 fF on every output. The block is timed with 0.25 ns
of setup uncertainty on ``clk`` (0.5 ns on ``pclk``), 0.05 ns of hold uncertainty and a 5% early
and late derate on cells and wires. The chip times the block with its Liberty views and holds
its own side of each path to these budgets.

Partition budgets
~~~~~~~~~~~~~~~~~

The ``chan_group`` views are handed off too, with the budgets that the top and the partition
share. Every partition input is registered at its edge and every output comes straight from a
register, so the top takes 4.5 ns of the period for its register and the wire across the pool,
and the partition keeps 8.695 - 0.25 - 4.5 = 3.945 ns for its hop from the pin.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Ports
     - Delay outside, ``func``
     - Minimum
     - ``shift``
   * - Inputs: ``in_valid``, ``in_sop``, ``in_slot``, ``in_data``, ``mem_req_credit``,
       ``mem_rsp_valid``, ``mem_rsp_rdata``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``frame_sync``, ``rst_n``
     - 4.5 ns
     - 0
     - 10 ns
   * - Outputs: ``in_credit``, ``out_valid``, ``out_slot``, ``out_i``, ``out_q``,
       ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr``, ``mem_req_mask``,
       ``mem_req_wdata``, ``cfg_rvalid``, ``cfg_rdata``
     - 4.5 ns
     - 0
     - 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 2.174 ns (25%)
     - 0
     - 10 ns

The partition's ``rst_n`` comes from a register of the top's reset pipeline and is timed as
data. Every partition port is driven by ``sg13g2_buf_4`` and loaded with 10 fF in the
partition's own timing. Its 245 pins are on Metal3 at 0.84 um on the edge that faces the pool,
centred 420 um above its south edge, at one height in every copy.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requirement
   * - ``clk``
     - 115 MHz (8.695 ns) in function, 25 MHz in shift. The logic uses the rising edge. Only
       the scan lockup latches use the low phase.
   * - ``pclk``
     - 50 MHz at most, with no phase relation to ``clk``. 25 MHz in shift.
   * - ``rst_n``
     - Asserted for at least 32 ``clk`` cycles and at least 4 ``pclk`` cycles, with both
       clocks running. The APB bridge needs up to three ``pclk`` cycles to see the reset and
       withdraw a pending request, which the core could otherwise take again after its
       release.
   * - ``presetn``
     - Asserted for at least 8 ``pclk`` cycles with ``pclk`` running

Both resets assert asynchronously and are released through synchronisers inside the block,
so the chip may release them at any time and in either order. Each can also be used alone:

- ``rst_n`` alone returns the whole core to its reset state. Every channel is disabled with no
  owner, no credit is outstanding, and the counters are cleared. The sender must drop its
  credits (see Sender rules), and software must enable the channels again. The APB port keeps
  running, but every access during ``rst_n``, and until its release has reached ``pclk``, ends
  with ``pslverr``. An access that was waiting for the core when ``rst_n`` asserted also ends
  with ``pslverr``, and its write was either applied whole before the reset or lost with it.
  Software can poll ``ID`` until it answers without an error.
- ``presetn`` alone resets only the APB bridge. The channels keep running and every core
  register keeps its value. An access in progress is not completed, and its write reaches the
  core whole or not at all, so software must repeat it after the release. ``pready`` stays low
  for the first three ``pclk`` cycles after the release while the bridge's synchronisers refill.

In shift ``test_mode`` holds both resets inactive. :doc:`interface` gives the register-level
detail of each case.

APB
---

The port follows the AMBA APB Protocol Specification with ``pready`` and ``pslverr``. It has no
``pprot`` or ``pstrb``, so every write writes the whole register. ``paddr`` is a byte address
whose bits 1:0 are ignored. Unless the core is in reset, an access crosses into the core by a
four-phase handshake and back, so ``pready`` comes at least four ``pclk`` cycles after the setup
phase. Three kinds of access wait longer:

- A write that enables a channel writes the slot's settings over the configuration bus before
  it ends, up to 64 ``pclk`` cycles in all.
- A write that disables a channel ends only when the channel and its slot are idle. The core
  waits eight cycles for beats already forwarded to land, stops the slot, and then polls the
  slot until no pool request or read return of its own is outstanding. Without pool
  contention that is about 25 ``clk`` cycles in the core (two synchroniser stages, eight cycles
  of wait, the stop and two or three polls of up to five cycles each), so the access ends after
  about 15 to 20 ``pclk`` cycles at 50 MHz (estimate from the RTL's sequence, not measured).
  Contention on the pool adds the wait of the slot's last requests.
- A read of the slot window waits for the partition's answer, which comes within four ``clk``
  cycles of the read.

The cases that end with ``pslverr`` and the register map are in :doc:`interface`.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use
   * - ``test_mode``
     - 1 in test. Holds every clock gate open and both resets inactive.
   * - ``scan_en``
     - 1 while shifting
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chains 0 to 7, on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - Chain 8, on ``pclk``

The block is timed in two modes, ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1, both clocks at 25 MHz). Chain k of 0 to 7 runs from ``scan_in[k]`` through chain k
of groups 0, 1, 2 and 3 in turn, with a lockup latch after each partition, and then through a
segment of the top's own flops to ``scan_out[k]``. On placement b a top segment holds 434 or
435 flops. Chain 8 holds the 90 ``pclk`` flops of the APB bridge.

Seven-cycle round trip
----------------------

The interleaver's schedule assumes that a read returns exactly seven cycles after the
partition's request register, for every partition and bank. The table sets the two measures
side by side for all 32 pairs. The pool test (``bash tests/pool/run.sh``, RTL) counts the
cycles of an uncontended read, and it also reads both bank columns from two partitions in the
same cycle (192 read pairs, every one in 7 cycles). The timing columns come from
``make flat-timing`` in release 1.1, on the sign-off layout of both levels flat on extracted
parasitics in the ``func`` mode, and give each pair's worst slack over its seven stages with the
stage. Stage 1-2 starts at the landing FIFO's entries and at its read pointer and count. Every
stage of every pair meets setup at slow and hold at slow and fast. The least setup slack is
+0.519 ns (stage 1-2, group 3 to bank 3, from the landing FIFO's read pointer) and the least
hold slack +0.088 ns at fast (stage 2-3, group 0 to bank 7). ``scripts/pool_table.py`` writes
the table from the two func reports of ``build/flat/`` and the pool test's log.

.. list-table::
   :header-rows: 1

   * - Pair
     - Pool test
     - Worst setup, slow (stage)
     - Worst hold, slow (stage)
     - Worst hold, fast (stage)
   * - group 0, bank 0
     - 7 cycles
     - +0.736 (1-2)
     - +0.297 (2-3)
     - +0.102 (2-3)
   * - group 0, bank 1
     - 7 cycles
     - +0.860 (1-2)
     - +0.370 (2-3)
     - +0.132 (2-3)
   * - group 0, bank 2
     - 7 cycles
     - +1.242 (1-2)
     - +0.462 (2-3)
     - +0.135 (2-3)
   * - group 0, bank 3
     - 7 cycles
     - +0.641 (1-2)
     - +0.338 (2-3)
     - +0.137 (2-3)
   * - group 0, bank 4
     - 7 cycles
     - +0.938 (1-2)
     - +0.503 (2-3)
     - +0.124 (2-3)
   * - group 0, bank 5
     - 7 cycles
     - +1.527 (3-4)
     - +0.424 (3-4)
     - +0.135 (3-4)
   * - group 0, bank 6
     - 7 cycles
     - +1.136 (1-2)
     - +0.540 (3-4)
     - +0.187 (3-4)
   * - group 0, bank 7
     - 7 cycles
     - +0.626 (1-2)
     - +0.405 (2-3)
     - +0.088 (2-3)
   * - group 1, bank 0
     - 7 cycles
     - +1.057 (1-2)
     - +0.297 (2-3)
     - +0.102 (2-3)
   * - group 1, bank 1
     - 7 cycles
     - +1.232 (3-4)
     - +0.370 (2-3)
     - +0.132 (2-3)
   * - group 1, bank 2
     - 7 cycles
     - +0.965 (1-2)
     - +0.462 (2-3)
     - +0.135 (2-3)
   * - group 1, bank 3
     - 7 cycles
     - +0.914 (1-2)
     - +0.338 (2-3)
     - +0.137 (2-3)
   * - group 1, bank 4
     - 7 cycles
     - +1.059 (1-2)
     - +0.503 (2-3)
     - +0.124 (2-3)
   * - group 1, bank 5
     - 7 cycles
     - +1.407 (1-2)
     - +0.424 (3-4)
     - +0.135 (3-4)
   * - group 1, bank 6
     - 7 cycles
     - +1.102 (1-2)
     - +0.540 (3-4)
     - +0.146 (5-6)
   * - group 1, bank 7
     - 7 cycles
     - +0.909 (1-2)
     - +0.405 (2-3)
     - +0.088 (2-3)
   * - group 2, bank 0
     - 7 cycles
     - +1.158 (3-4)
     - +0.297 (2-3)
     - +0.102 (2-3)
   * - group 2, bank 1
     - 7 cycles
     - +1.232 (3-4)
     - +0.370 (2-3)
     - +0.132 (2-3)
   * - group 2, bank 2
     - 7 cycles
     - +0.943 (1-2)
     - +0.462 (2-3)
     - +0.135 (2-3)
   * - group 2, bank 3
     - 7 cycles
     - +1.386 (3-4)
     - +0.338 (2-3)
     - +0.137 (2-3)
   * - group 2, bank 4
     - 7 cycles
     - +0.945 (1-2)
     - +0.503 (2-3)
     - +0.124 (2-3)
   * - group 2, bank 5
     - 7 cycles
     - +1.527 (3-4)
     - +0.424 (3-4)
     - +0.135 (3-4)
   * - group 2, bank 6
     - 7 cycles
     - +0.782 (1-2)
     - +0.540 (3-4)
     - +0.183 (4-5)
   * - group 2, bank 7
     - 7 cycles
     - +1.237 (1-2)
     - +0.405 (2-3)
     - +0.088 (2-3)
   * - group 3, bank 0
     - 7 cycles
     - +0.974 (1-2)
     - +0.297 (2-3)
     - +0.102 (2-3)
   * - group 3, bank 1
     - 7 cycles
     - +1.107 (1-2)
     - +0.370 (2-3)
     - +0.132 (2-3)
   * - group 3, bank 2
     - 7 cycles
     - +1.448 (3-4)
     - +0.462 (2-3)
     - +0.135 (2-3)
   * - group 3, bank 3
     - 7 cycles
     - +0.519 (1-2)
     - +0.338 (2-3)
     - +0.137 (2-3)
   * - group 3, bank 4
     - 7 cycles
     - +0.946 (1-2)
     - +0.503 (2-3)
     - +0.124 (2-3)
   * - group 3, bank 5
     - 7 cycles
     - +1.527 (3-4)
     - +0.424 (3-4)
     - +0.135 (3-4)
   * - group 3, bank 6
     - 7 cycles
     - +1.241 (3-4)
     - +0.540 (3-4)
     - +0.187 (3-4)
   * - group 3, bank 7
     - 7 cycles
     - +1.233 (1-2)
     - +0.405 (2-3)
     - +0.088 (2-3)



Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V (1.08 V at the slow corner, 1.32 V at the
fast one). It is fed only at the ends of its TopMetal2 straps on the west and east edges. The
straps run across the whole die from west to east, 6 um wide, with VDD and VSS alternating every
20 um (14 um between neighbours), and the chip's grid must join every strap end on both edges.
Because the straps are wider than 5 um, the chip's TopMetal2 must keep 5 um from them wherever
the two run side by side for more than 50 um (the kit's TM2.bR rule).

The static IR drop limit of 3% per rail is shared between the block's two levels: 2% (24 mV)
at the top, counted from the strap ends, and 1% (12 mV) in a partition, counted from its
TopMetal1 supply pins. The chip's drop up to the strap ends comes on top of that. The sign-off
of release 1.1 measured 0.76% (VDD) and 0.42% (VSS) at the top and 0.11% in a partition. The
power is 176.6 mW at the typical corner in the top bench's workload, all twelve channels at the
highest rate (sign-off of release 1.1, each partition counted with the 35.8 mW of its own
bench's workload).

Hand-off
--------

``make handoff`` writes the package that the chip receives, ``build/handoff/``, with one folder
for each level. ``make signoff`` builds it from a clean checkout as its last step, after both
levels' sign-off runs, flat timing and the clock reports. The package stops on a missing or
empty item and on a pin order that differs from the frozen one, and ``MANIFEST.txt`` gives the
size and SHA-256 of every file, the commit it was built from and each level's sign-off verdict.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Item
     - File, for LEVEL ``chan_group`` or ``snowbell``
     - Content
   * - GDS
     - ``LEVEL.gds``
     - The final layout with metal and active fill. The top's holds the partitions and banks.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with pins and obstructions, with antenna figures on every signal pin. The
       partition's obstructions on Metal1 to Metal4 cover the extent of its shapes, 5.28 to
       1,125.12 um by 6.93 to 960.75 um, and leave its west, south and north margins to the level
       above; its metal fill stays inside its core, 0.42 um or more from the core's edges
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing views at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C, each written
       from the final netlist and the SPEF of its own corner
   * - Netlist
     - ``LEVEL.v``
     - The final layout's netlist, diodes included, with the names that the SPEF files use
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - The parasitics that sign-off timed at each corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Each mode's constraints, written on the final layout and self-contained
   * - Pin order
     - ``LEVEL_pins.csv``
     - Edge, position, pin, layer and centre of every signal pin, read from the final database
   * - Clock reports
     - ``clock/LEVEL_MODE_CORNER.txt``
     - Insertion delay, skew at the level's registers and across the boundary, and the bank
       clock slew, in both modes at every corner
   * - Flat timing
     - ``snowbell/flat/MODE_CORNER.log``
     - Both levels timed flat in ``func`` and ``shift`` at slow and fast, with the pool stages of
       the 32 partition-bank pairs and the partition port paths of the four copies
   * - Antenna figures
     - ``LEVEL_antenna.txt``
     - The gate and diffusion area of every signal pin, as in the LEF
   * - Sign-off record
     - ``LEVEL/signoff_report.json``, ``signoff_record.csv``
     - Each level's sign-off run and the figures that it recorded

Each SPEF goes with the Liberty of the same corner, the partition's and the kit's. The kit has
one set of extraction rules, and sign-off scales the extraction to each corner (maximum RC at
slow, minimum RC at fast), so the three SPEF files differ only in their values. Each level's
Liberty view of a corner is written from that corner's SPEF, in a session of its own, so its
arcs hold the parasitics that sign-off timed there. The partition's Liberty views already hold
its own parasitics, so the chip reads a partition's SPEF only when it times the partition flat,
under the instance's path as ``make flat-timing`` does.

The SDC files source nothing. Every port budget is a number against a reference pin, the
register whose clock arrival is nearest the mean at the level's registers, so the budget moves
with the clock tree at every corner. The chip reads them with the clock propagated. The package
writes each file from the mode's constraints on the final database and then reads it alone in a
new session, where it must give the same worst setup and hold slack and leave no port without a
budget. For the partition, the chip holds the top's side of each path to the budgets in
*Partition budgets* above, and the partition's Liberty views carry the partition's side.

The pin order is checked against the order on this page: the north edge west to east and the
west edge north to south at the top, and the partition's pool edge north to south (ingress,
egress, pool requests, clock, reset and frame, pool returns, configuration, test). The
partition's LEF gives each input the gate area of the cells behind its pin and the diffusion of
its pin diode, and each output the diffusion of its driver, on Metal3:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - Count
     - Gate area (um2)
     - Diffusion (um2)
   * - Inputs behind a hold buffer (``in_valid``, ``in_slot``, ``in_data``, ``mem_req_credit``,
       ``mem_rsp_valid``, ``mem_rsp_rdata``, configuration, ``scan_in``)
     - 117
     - 0.1092
     - 2.0154
   * - ``in_sop``, ``frame_sync``, ``rst_n``, ``scan_en`` (behind a buffer)
     - 4
     - 0.1807
     - 2.0154
   * - ``test_mode`` (behind a buffer, with two diodes)
     - 1
     - 0.1807
     - 4.0308
   * - ``clk`` (two clock buffers)
     - 1
     - 2.9016
     - 2.0154
   * - Outputs
     - 122
     - none
     - 0.7068 to 0.7086

These are the figures of the partition of releases 1.1 and 1.2, whose final databases are the
same, written by the abstract step (``flow/chan_group/abstract.tcl``). The top's LEF carries
the same kind of figures for its own pins, from ``flow/snowbell/views.tcl``: the gate area of
its input buffers and the diffusion of any repair diode on an input, and the diffusion of the
output drivers. The three unread APB inputs (``paddr[1:0]``, ``penable``) have none. The
``LEVEL_antenna.txt`` of a package gives the figures of its own build.
