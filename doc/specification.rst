Snowbell-QAM specification
==========================

Snowbell-QAM is the 12-channel J.83 Annex A and Annex C encoder and symbol-rate resampler of
the edge-QAM modulator. It takes MPEG-2 transport packets for twelve channels from the stream
processor, codes and shapes each channel at its own symbol rate of up to 6.952 Msym/s, and
hands the result to the upconverter as two tagged complex 12-bit samples per cycle. It is
built in IHP SG13G2 and runs on one 115 MHz core clock, with APB configuration on a clock of
its own.

The block has two levels. Four identical ``chan_group`` partitions each serve up to four
channels. A partition randomizes, Reed-Solomon encodes, interleaves, maps, filters and
resamples. The ``snowbell`` top steers packets to the partitions, keeps the interleaver delay
lines of all twelve channels in a pool of eight SRAM banks, and merges the partitions' samples
onto the egress bus. Behaviour at the ports and registers is specified in :doc:`interface`,
and the arithmetic of a slot in :doc:`datapath`.

The sizes and margins on this page are derived from the rates, the kit's Liberty and LEF
files and the cell areas measured at RTL freeze. Figures marked as estimates rest on wire
models, a power guess, the partition's abstract view or a typical-only SRAM view. Measured
figures name the run that produced them.

Names
-----

These names are fixed. Constraints, flow scripts and sign-off configurations use them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Name
   * - Top level (module and sign-off name)
     - ``snowbell``
   * - Partition (module and sign-off name)
     - ``chan_group``, instances ``u_group0`` to ``u_group3`` (group number = index)
   * - Bank macro
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, instances ``u_bank0`` to ``u_bank7``, each inside
       a ``pool_bank`` wrapper
   * - Clocks (ports and SDC names)
     - ``clk`` (core), ``pclk`` (APB)
   * - Resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low
   * - Modes
     - ``func`` (``scan_en`` = 0, ``test_mode`` = 0), ``shift`` (``scan_en`` = 1,
       ``test_mode`` = 1)
   * - Size parameter
     - ``RRC_SPAN``, filter taps per phase, 12 planned, 10 to 16 accepted

There are no generated or divided clocks. The one-eighth channel rate comes from enables on a
free-running 3-bit frame counter.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Value
   * - Core clock
     - 8.695 ns (115 MHz) at the slow corner (1.08 V, 125 C), hold also at the fast corner
       (1.32 V)
   * - APB and scan clocks
     - ``pclk`` 20 ns, asynchronous to ``clk``. In ``shift`` both clocks are 40 ns.
   * - Clock uncertainty
     - Setup 0.25 ns (``pclk`` 0.5 ns), hold 0.05 ns
   * - Top port budgets
     - Ingress inputs and credit outputs 3.5 ns, egress outputs 3.9 ns, APB 10 ns against
       ``pclk``, scan ports 25% of the period. Every port is driven by ``sg13g2_buf_4`` and
       loaded with 10 fF.
   * - Outline
     - Rectangle of 1.6:1, long edge north. 52% utilization at the top, 58% in a partition.
       Plain channels between partitions at most 35 um.
   * - Layers
     - Partition signals Metal1 to Metal4, partition grid Metal5 and TopMetal1. Top signals
       Metal1 to TopMetal1, top power TopMetal2.
   * - Static IR drop
     - 3% per rail, 2% at the top and 1% in a partition
   * - Pool round trip
     - 7 cycles for every partition-bank pair without contention
   * - Throughput
     - 12 samples every 8 cycles with all twelve channels at 6.952 Msym/s

Rates
-----

Everything follows from the clock and the highest symbol rate. A channel at 256-QAM carries
one byte per symbol, so 6.952 Msym/s is also the highest coded byte rate.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Figure
     - Value
     - Derivation
   * - Core period
     - 8.695 ns
     - 1 / 115 MHz = 8.6957 ns, rounded down
   * - Frame
     - 8 cycles, 14.375 MHz
     - 115 MHz / 8
   * - Samples per channel
     - 14.375 MS/s
     - One complex sample per channel and frame
   * - Egress load
     - 1.5 samples a cycle
     - 12 channels / 8 cycles on 2 lanes, so the lanes are busy 75% of the time
   * - Filter output per channel
     - 13.904 MS/s at most
     - 2 samples a symbol x 6.952 Msym/s
   * - ``STEP_MAX``
     - 0xF79C_B2DE
     - floor(13.904 / 14.375 x 2^32) = 4,154,241,758 (0.9672 of 2^32)
   * - Coded bytes per channel
     - 6.952 MB/s, 0.0605 a cycle
     - 6.952 / 115
   * - Packet bytes per channel
     - 6.407 MB/s
     - 6.952 x 188 / 204
   * - Ingress beats per channel
     - one per 71.8 cycles
     - 6.407 / 4 = 1.602 M beats/s, and 115 / 1.602 = 71.8
   * - Ingress bus load
     - 0.17 beats a cycle
     - 12 / 71.8
   * - Delay-line bytes per channel
     - 1,122
     - 17 x (1 + 2 + ... + 11) = 17 x 66
   * - Pool words per channel
     - 281
     - 1,122 / 4 = 280.5, rounded up
   * - Pool accesses per channel
     - 0.111 a cycle
     - One read and one write per byte on branches 1 to 11: 2 x 11/12 x 0.0605

Note that the ingress rate is 71.8 cycles a beat and not 72. A sender paced at 72 falls short
of the highest rate.

Structure
---------

A partition serves four channel slots in the 8-cycle frame, two cycles per slot. Each unit
keeps a context for every slot and works on the slot whose cycles these are, so the units form
one slot-interleaved pipeline. A unit pulls from the one before it through small per-slot
FIFOs, and the NCO sets the pace.

.. list-table:: Units of ``chan_group``
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Function
     - Per-slot state
   * - ``grp_ingress``
     - 4-beat FIFO per slot, beat to bytes, one credit pulse per popped beat, padding and
       null packets as :doc:`interface` specifies
     - FIFO, byte count, discard flag
   * - ``grp_randomizer``
     - PRBS 1 + x^14 + x^15, reloaded every eighth packet, inverted sync byte
     - PRBS, packet count
   * - ``grp_rs_encoder``
     - RS(204,188), one byte per cycle
     - 16-byte parity context
   * - ``grp_interleaver``
     - Forney I = 12, M = 17, branch 0 direct, delay lines in the pool
     - Branch, 11 positions, 11 filled flags
   * - ``grp_mem_port``
     - Request register, pool credit counter, in-order read return queue
     - None
   * - ``grp_mapper``
     - Bytes to m-bit symbols, differential coding of the two MSBs, 16- to 256-QAM
     - Bit buffer, quadrant
   * - ``grp_rrc``
     - Root-raised-cosine filter, two samples a symbol, ``RRC_SPAN`` taps a phase
     - Symbol history
   * - ``grp_farrow``
     - Cubic Lagrange interpolator in Horner form, pipelined over the slot's cycles
     - Last four filter samples
   * - ``grp_nco``
     - 32-bit phase accumulator
     - Phase
   * - ``grp_egress``
     - One sample per slot and frame, in the frame cycle of the slot
     - None
   * - ``grp_config``
     - Slot registers behind the configuration port
     - Settings, counters

The NCO's add and its carry stay in one cycle. The carry decides whether the interpolator
takes a new filter sample in the next cycle, so a pipelined accumulator would change the
sample sequence.

.. list-table:: Units of ``snowbell``
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``top_ingress``
     - Input registers at the north pins, channel-to-slot lookup, one beat a cycle to the
       owning partition
   * - ``top_credit``
     - Credits outstanding per channel, ``ts_credit`` output registers
   * - ``bank_pool``
     - Landing FIFOs, bank arbiters, bank request and output registers, return registers,
       the eight ``pool_bank`` wrappers
   * - ``top_egress``
     - Merges the four partition streams onto the two lanes and adds the tag from the slot
       owner table
   * - ``apb_bridge``
     - ``pclk`` side of the APB port, four-phase request and acknowledge with the core
   * - ``reg_file``
     - Core side of the register map, channel map, slot owner table, channel settings,
       counters, configuration port to the partitions
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``
     - Wrappers for reset synchronisers, two-flop synchronisers and ``sg13g2_slgcp_1`` clock
       gates

The top staggers ``frame_sync`` so that groups 0 and 1 emit in the even cycles of the frame
and groups 2 and 3 in the odd ones. Buses that go to every partition (ingress beat, and
configuration address and data) are common nets with a valid for each partition.

Bank pool
---------

The pool is one 4,096-word space made of eight 512 x 32 single-port banks. Word address bits
11:9 select the bank and bits 8:0 the row. Banks 0 to 3 stand in the west bank column and
banks 4 to 7 in the east one (see the floorplan), so bit 11 also selects the column and with it
the return group.

Channel c owns the 281 words from word 341c. The stride of 341 spreads the twelve regions over
all eight banks, and the last region ends at word 4,031. The delay lines use 13,464 of the
16,384 bytes. Because 281 is less than 512 a region spans at most two banks, and because the
stride is 341 a bank meets at most three regions:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bank
     - Words
     - Channels with words in it
   * - 0
     - 0 to 511
     - 0, 1
   * - 1
     - 512 to 1,023
     - 1, 2, 3
   * - 2
     - 1,024 to 1,535
     - 3, 4
   * - 3
     - 1,536 to 2,047
     - 4, 5, 6
   * - 4
     - 2,048 to 2,559
     - 6, 7
   * - 5
     - 2,560 to 3,071
     - 7, 8, 9
   * - 6
     - 3,072 to 3,583
     - 9, 10
   * - 7
     - 3,584 to 4,095
     - 10, 11

A channel makes at most 0.111 accesses a cycle. A bank therefore carries at most
3 x 0.111 = 0.33 accesses a cycle, and a partition with four channels makes at most
4 x 0.111 = 0.44. A bank serves one access a cycle and a partition may send one a cycle, so
both have more than twice the capacity they need. Contention only adds wait.

Order and flow control
~~~~~~~~~~~~~~~~~~~~~~

Each partition's requests enter a 4-entry landing FIFO in the top, placed beside the
partition. Each bank has a round-robin arbiter over the four FIFO heads. A head that loses
waits, and the requests behind it wait with it, so each partition's requests complete in
issue order. A request that enters an empty FIFO is its head in the same cycle. Every pop
returns one credit on ``mem_req_credit``. The partition starts with four credits and sends
only while it holds one. Regions never overlap, so two partitions never meet on one word.

Round trip
~~~~~~~~~~

Without contention every partition-bank pair takes exactly seven cycles, counted from the
partition's request register to the read data in its input register. The interleaver's
schedule assumes this. Each edge is a register stage:

.. list-table::
   :header-rows: 1
   :widths: 7 25 22 32 14

   * - Edge
     - Register
     - Place
     - Path into the next edge
     - Slack, placement b
   * - 0
     - Request register (``grp_mem_port``)
     - Partition, at its pins
     - Pin to the landing FIFO in front of it
     - 5.513
   * - 1
     - Landing FIFO entry
     - Lane, in front of the partition's pins
     - Head to the request register of any bank, through the corridor for the other column
       and the other half, up to about 2 mm, and the grant back to pop the FIFO
     - 0.394
   * - 2
     - Bank request register, after the arbiter and the 4:1 mux
     - Lane, in the zone along the bank's pins
     - Hold cells and a short wire to the SRAM
     - 4.989
   * - 3
     - SRAM input latch
     - Bank
     - The read hop (derived below)
     - 1.100 to 1.334 by bank
   * - 4
     - Bank output register
     - Lane, in the zone along the bank's pins
     - 4:1 over the column's four banks, up to about 1 mm along the lane
     - 5.440
   * - 5
     - Return register, one per partition in each column
     - Lane of that column
     - To the partition's return landing register, through the corridor for the other lane
     - 5.596
   * - 6
     - Return landing register, 2:1 between the two columns
     - Lane, in front of the partition's pins
     - Pin of the partition
     - 6.967
   * - 7
     - Input register (``grp_mem_port``)
     - Partition, at its pins
     -
     -

The slack is that of ``make pool-report`` on placement b of the second floorplan (slow
corner, placed database, ideal clocks, placement parasitics), worst path of each stage. Stages
0 to 1 and 6 to 7 pass through the partition's abstract view. The bank clock's early launch is not in these
figures, since the clocks are ideal. The tightest stage is the request hop from a landing FIFO
to a bank request register, and its worst path on placement b joins group 0's FIFO with bank
2, a bank of its own column in the other half. The pool test checks the seven cycles for all
32 pairs.

Read hop
~~~~~~~~

The hop from edge 3 to edge 4 holds the SRAM's clock-to-output, so it sets the floorplan
around the banks. These are the table entries read from the kit's Liberty files. The clock
slew index 0.192 ns is the slow corner's row for the bank clock slew that we allow (0.19 ns).
The load index 0.0339 pF covers about 180 um of wire at 0.17 fF/um and one flop input.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - File (corner)
     - Arc and table
     - Index
     - Value
   * - SRAM slow_1p08V_125C
     - ``A_CLK`` to ``A_DOUT``, ``cell_rise``
     - Clock 0.192 ns, load 0.0339 pF
     - 6.5135 ns (``cell_fall`` 6.3890)
   * - SRAM slow_1p08V_125C
     - ``A_ADDR`` ``hold_rising``, ``rise_constraint``
     - Clock 0.192 ns, data 0.008 ns
     - 1.0168 ns (1.3801 at clock 0.5952 ns)
   * - SRAM slow_1p08V_125C
     - ``A_DIN`` and ``A_BM`` ``hold_rising``
     - Clock 0.192 ns, data 0.008 ns
     - 0.9629 ns
   * - SRAM slow_1p08V_125C
     - ``A_MEN`` ``setup_rising``, largest input setup at these slews
     - Clock 0.192 ns, data 0.192 ns
     - 0.4465 ns
   * - SRAM fast_1p32V_m55C
     - ``A_CLK`` to ``A_DOUT``, ``cell_rise``
     - Clock 0.112 ns, load 0.0339 pF
     - 2.3953 ns
   * - SRAM fast_1p32V_m55C
     - ``A_ADDR`` ``hold_rising``, ``rise_constraint``
     - Clock 0.112 ns, data 0.004 ns
     - 0.4309 ns (0.6418 at clock 0.38 ns)
   * - SRAM fast_1p32V_m55C
     - ``A_MEN`` ``setup_rising``
     - Clock 0.112 ns, data 0.112 ns
     - 0.2043 ns
   * - stdcell slow_1p08V_125C
     - ``sg13g2_sdfrbpq_1`` ``D`` ``setup_rising``
     - Clock 0.0186 and 0.516 ns, data 0.0186 ns
     - 0.318 and 0.489 ns rise, 0.342 and 0.509 ns fall

The flop setup interpolates to 0.40 ns at a clock slew of 0.19 ns. At the slow corner the
read hop then has

::

    8.695   period
  + 0.500   bank clock launched early
  - 0.250   setup uncertainty
  - 6.839   SRAM clock to output, 6.5135 x 1.05 late derate
  - 0.400   setup of the bank output register
  = 1.706 ns

for the output wire, the skew between the bank clock and its output registers beyond the
planned 0.5 ns, and the derate on the two clock branches after they part. Without the early
clock only 1.21 ns would be left. The wire itself is cheap. A 100 um output wire has an
Elmore delay under 2 ps, but every extra femtofarad moves the SRAM's delay along the table, so
we keep each bank output register within 100 um of its pin. The output pins are spread along
the whole 416 um pin edge of the bank (``A_DOUT[0]`` at 10.6 um, ``A_DOUT[31]`` at 405.8 um),
so the output registers are spread along it too. At the fast corner the clock-to-output is
2.40 ns and the hop has no setup concern.

The built tree holds each bank's lead on its own output registers between 0.35 and 0.65 ns at
the slow corner (see Clocks). At the least lead the hop keeps 8.695 + 0.35 - 0.25 - 6.839 - 0.40
= 1.556 ns for the output wire and the derate on the two branches after they part, and
without any lead it would keep 1.206 ns.

SRAM inputs
~~~~~~~~~~~

The hop from edge 2 to edge 3 has time to spare for setup. Even with the capture clock 0.65 ns
early and 0.45 ns of SRAM setup, the request register, the hold cells and the short wire use
under 2 ns of the period. Hold is the hard part. At the slow corner the address needs 1.02 ns
of hold, and the data and byte mask 0.96 ns. The bank clock's lead of 0.35 to 0.65 ns on its
output registers takes part of that, so the address must arrive 1.02 + 0.05 - 0.65 = 0.42 ns to
1.02 + 0.05 - 0.35 = 0.72 ns after the clock of the output registers, 0.57 ns at the planned
0.5 ns. The request registers are a gated group of their own and may stand up to the skew
target away from the output registers, so their own offset from the bank pin is what the hold
repair meets. The flop's clock-to-output gives about 0.3 to 0.4 ns at the slow corner, and hold
cells in the lane at the bank's pins on the address, data, mask and control lines make up the
rest. The flow's hold repair sizes them at both corners to each bank as built. At the fast
corner the address needs 0.43 ns, and the lead, made of buffer delays, shrinks with them to about
0.2 to 0.35 ns (estimate), so the address must arrive 0.43 + 0.05 - 0.35 = 0.13 ns to
0.43 + 0.05 - 0.20 = 0.28 ns after the clock. Flat timing (``make flat-timing``) reports both
stages for all 32 pairs at both corners.

The bank clock slew is held to 0.19 ns at the slow corner so that the hold requirement stays
on the 0.192 ns row. ``A_DLY`` is tied to 1 and the BIST inputs to 0 inside ``pool_bank``.

Partition port budgets
----------------------

Every partition input is registered at the partition's edge and every output comes straight
from a register. The top does the same on its side. So the partition's part of a port path is
short and fixed, and the top's part holds the wire across the floorplan. All four copies use
one set of budgets, sized for the farthest copy.

The longest top wire to a partition pin is a common ingress net. It runs from the north end
of the west lane to the pins of group 3 on the other side of the pool, about 2.2 mm, and
branches to all four partitions. The configuration nets from the corridor run up to about
1.1 mm. Every partition output, and every other input, meets a top register in the lane in
front of the partition's pins. The budgets are set against the mean clock arrival at the
partition's registers, and the port registers on both sides are held within 0.3 ns of that
mean. A wire with ``sg13g2_buf_4`` repeaters every 400 to 600 um takes about 0.7 ns/mm at the
slow corner (slow Liberty and the flow's wire RC), a scan flop about 0.5 ns from clock to
output and 0.4 ns of setup. The two sides need:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - Top's part (estimate)
     - Partition's part
   * - Into a partition
     - 0.5 clock to output, 1.5 for 2.2 mm, 0.2 branching, 0.3 skew, about 2.5 ns
     - Pin to input register 0.2, setup 0.4, skew 0.3, about 0.9 ns
   * - Out of a partition
     - 0.3 for up to 200 um in the lane, setup 0.4, skew 0.3, about 1.0 ns
     - Clock to output 0.5, output buffer 0.3, skew 0.3, about 1.1 ns

Of the 8.445 ns left after uncertainty, inputs need about 3.4 ns and outputs about 2.1 ns. We
give the top 4.5 ns in both directions. On inputs that still closes at twice the estimated
wire delay, and on outputs it leaves room to move a capture register away from the partition
later without new budgets. The partition keeps 8.695 - 0.25 - 4.5 = 3.945 ns, about four
times its need. The minimum delays are zero, so each side fixes its own hold against the mean
clock arrival.

These are the partition's budgets, as the partition's SDC and its sign-off configuration
carry them:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Mode
     - Delay outside, max
     - Delay outside, min
     - Partition keeps
   * - Inputs: ``in_valid``, ``in_sop``, ``in_slot``, ``in_data``, ``mem_req_credit``,
       ``mem_rsp_valid``, ``mem_rsp_rdata``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``frame_sync``, ``rst_n``
     - func
     - 4.5 ns
     - 0.0 ns
     - 3.945 ns
   * - Outputs: ``in_credit``, ``out_valid``, ``out_slot``, ``out_i``, ``out_q``,
       ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr``, ``mem_req_mask``,
       ``mem_req_wdata``, ``cfg_rvalid``, ``cfg_rdata``
     - func
     - 4.5 ns
     - 0.0 ns
     - 3.945 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
     - func
     - 2.174 ns (25%)
     - 0.0 ns
     -
   * - Every port
     - shift
     - 10.0 ns (25%)
     - 0.0 ns
     -

Every partition port is driven by ``sg13g2_buf_4`` and loaded with 10 fF, as at the top. The
partition's ``rst_n`` comes from a register of the top's reset pipeline and is timed as data.
Flat timing across both levels checks the budgets in all four placed copies.

Floorplan
---------

Size
~~~~

The plan sized the block at about 17,000 cells a partition and 11,000 in the top, 79,000
placed in all, at about 21 um2 a cell. Those counts were estimates made before any RTL, and
synthesis found about twice as many. These are the counts at RTL freeze (RTL of commit
62eaf6e, ``RRC_SPAN`` of 10, record ``abc_buffers``), without the synthesis buffers that
placement removes, and the floorplan areas after scan replacement:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Planned
     - Synthesized
     - Floorplan area (um2)
   * - ``chan_group``
     - 17,000 cells
     - about 33,400 cells
     - 615,575
   * - ``snowbell``, own cells
     - 11,000 cells
     - about 15,300 cells
     - 348,818
   * - Block, placed
     - 79,000 cells
     - about 149,000 cells
     -

In the partition the interpolator, the ingress FIFOs and the per-slot contexts that the data
path needs make up about three quarters of the cells, and the filter the rest. The filter span
was meant to absorb the error, but it moves the partition by only about 1.2% a tap, so no span
from 10 to 16 comes near the plan (record ``rrc_span``). We set ``RRC_SPAN`` to 10, the
smallest accepted. In the top, 2,080 of its 3,568 flops are pool stage registers (804 in the
landing FIFOs, 376 bank request, 256 bank output, 512 return and 132 return landing, counted
by ``make pool-report`` on placement b), which the plan's count did not cover. The outline
below is sized from the measured areas.

Outline
~~~~~~~

``flow/common/outline.py`` derives both outlines from the measured areas and the 637,760 um2
of the eight banks (416.64 x 191.34 um each)::

  python3 flow/common/outline.py --partition-area 615575 --top-area 348818

  chan_group: core 1114.56 x 952.56 um (252 rows), die 1125.12 x 967.68 um, 1088756 um2, utilization 57.98%
  snowbell: die 3175.20 x 1984.50 um, 6301184 um2, aspect 1.600, utilization 52.55% (target 52%)
  pool column 914.40 um: lanes 262.98 um, bank columns 388.44 um; corridor 203.28 um, north strip 78.54 um; plain channel 34.02 um

The derivation runs from the partition's height:

1. At 58% a partition needs 615,575 / 0.58 = 1,061,336 um2 of core. Its height is a whole
   number of 3.78 um rows. For 252 rows (952.56 um) the width is 1,114.56 um, rounded up to the
   0.48 um site, and with the core margins of 5.28 um and 7.56 um the partition is 1,125.12 x
   967.68 um at 57.98%.
2. Two partitions and the plain channel between them (nine rows, 34.02 um) set the top's core
   height, 2 x 967.68 + 34.02 = 1,969.38 um, and the die is 1,984.50 um high.
3. At 1.6:1 the die is 3,175.20 um wide (6.30 mm2) and its core 3,164.64 um.
4. The pool column is what the two partition widths leave, 3,164.64 - 2 x 1,125.12 = 914.40 um.
5. The top's utilization is its cell and bank area over the core less the partition
   footprints, (348,818 + 637,760) / (3,164.64 x 1,969.38 - 4 x 1,125.12 x 967.68) =
   986,578 / 1,877,354 = 52.55%.

The partition's margins belong to the top's routing. The partition's abstract obstructs
Metal1 to Metal4 only over the extent of its shapes, 5.28 to 1,125.12 um by 6.93 to 960.75 um,
so the top's wires may run in its west, south and north margins, beside the plain channels. The
partition's metal fill is drawn in its own run, without those wires, so it stays inside the
core, 0.42 um or more from the core's edges; the top keeps its own fill off the partition's
outline on the layers that the partition fills, and the margins carry no fill.

A taller partition makes a taller die, which at 1.6:1 is also wider, so the top gets more free
area. The script tries every row count and keeps the one that brings the top nearest 52%.
Placed, the top stands at 52.65% (``scripts/check_floorplan.py`` on placement b). The die is within the locked
``die_area_um2`` goals of both levels.

Pool column
~~~~~~~~~~~

A bank has all its pins on one long edge and blocks Metal1 to Metal4 over its whole area. We
turn every bank so that it stands 191.34 um wide and 416.64 um tall, and put the two columns
back to back in the middle of the pool column. Banks 0 to 3 form the west column in R270 with
their pins facing west, and banks 4 to 7 the east column in R90 with their pins facing east.
The columns stand at x = 1,393.44 and 1,590.72 um, 5.94 um apart, which is the keep-out at the
side of each bank.

There are three reasons for this arrangement. Unturned, two banks side by side take 833 um of
the column's width, so the column cannot be narrower than about 989 um and the top stops near
48%. Turned, the two columns take 388.62 um and leave a lane of about 263 um on each side, with
every routing layer free. Each bank's pin edge faces its lane, so the bank's registers sit
between the bank and the two partitions whose pins face the same lane. And each column is one
4:1 return group (word address bit 11), so the return registers of stage 5 for that group lie
in that column's lane. Nothing has to cross a bank column from north to south, and only Metal5
crosses one from east to west.

The heights follow from the core height. The south pair stands on the core's south edge, and
the two banks of a pair are one row of keep-out apart on each side, rounded up to whole rows,
so a pair is 843.78 um high. The corridor starts at the top of the south pair and is 200 um
(``CORRIDOR_HEIGHT``) rounded up to whole rows, 203.28 um. The north pair stands on the
corridor, and the north strip takes the rest, 1,969.38 - 2 x 843.78 - 203.28 = 78.54 um. The
corridor spans the level of the plain channels, so the west channel opens straight into it.
``flow/snowbell/floorplan.tcl`` places the partitions and banks this way from queries on the
database and prints the resulting sizes, which match the outline script.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Region
     - x (um)
     - y (um)
     - Planned contents
   * - ``u_group0``, ``u_group2`` (R0)
     - 5.28 to 1,130.40
     - 1,009.26 to 1,976.94, 7.56 to 975.24
     - Partitions, pins on the east edge
   * - West lane
     - 1,130.40 to 1,393.44 (263.04)
     - 7.56 to 1,976.94
     - ``top_ingress`` and ``top_credit`` at its north end, the pool stages of groups 0 and 2
       and of banks 0 to 3
   * - West bank column
     - 1,393.44 to 1,584.78
     - 7.56 to 1,898.40
     - ``u_bank0`` to ``u_bank3``, north to south, pins west
   * - East bank column
     - 1,590.72 to 1,782.06
     - 7.56 to 1,898.40
     - ``u_bank4`` to ``u_bank7``, north to south, pins east
   * - East lane
     - 1,782.06 to 2,044.80 (262.74)
     - 7.56 to 1,976.94
     - ``top_egress`` at its north end, the pool stages of groups 1 and 3 and of banks 4 to 7
   * - Corridor
     - 1,393.44 to 1,782.06
     - 851.34 to 1,054.62 (203.28)
     - Clock root, reset synchronisers and pipeline, frame counter, ``apb_bridge`` and
       ``reg_file``, west of the pool's centre
   * - North strip
     - 1,393.44 to 1,782.06
     - 1,898.40 to 1,976.94 (78.54)
     - Wires between the lanes under the north pins
   * - Plain channels
     - 5.28 to 1,130.40 and 2,044.80 to 3,169.92
     - 975.24 to 1,009.26 (34.02)
     - No cells. The west one carries the west pins' nets to the corridor.
   * - ``u_group1``, ``u_group3`` (MY)
     - 2,044.80 to 3,169.92
     - 1,009.26 to 1,976.94, 7.56 to 975.24
     - Partitions, pins on the west edge

::

      north edge:   ts_data ... ts_valid | ts_credit | tx_data   (108 pins over the pool)
     +------------+-------+---------------+-------+------------+
     |            |ingress|  north strip  |egress |            |
     |            | lane W|[b0 ]   |[b4 ] | lane E|            |
     |  u_group0  |       |   <    |   >  |       |  u_group1  |
     |  R0  pins> |       |[b1 ]   |[b5 ] |       | <pins  MY  |
     |            |       |corridor: clock|       |            |
     +------------+       |root, resets,  |       +------------+
  west pins -->  channel  |APB, reg_file  |        channel
     +------------+       |               |       +------------+
     |            |       |[b2 ]   |[b6 ] |       |            |
     |  u_group2  |       |   <    |   >  |       |  u_group3  |
     |  R0  pins> |       |[b3 ]   |[b7 ] |       | <pins  MY  |
     +------------+-------+---------------+-------+------------+
     0         1130     1393    1587    1782    2045        3175 um

Only the partitions, the banks and the bank registers are held in place. The other units go
where their nets pull them, and the table gives where the floorplan expects them. Rows exist
only in the pool column (``flow/snowbell/rows.tcl``). The plain channels hold no
rows, so that no TopMetal1 strap with its via stacks closes their tracks, and the top's cells
are all placed in the pool column. Each bank has a keep-out of one row above and below and six
sites at its sides, which also closes the gap between the columns, and 5 um strips along the
pool's west and east sides stay free for the partitions' pin access on Metal3.

The partitions keep their pins on the edge that faces the pool, at one height in every copy:
245 pins on Metal3 at every second track (0.84 um), centred 420 um above the partition's south
edge. They face the lanes from 1,326.68 to 1,531.84 um (groups 0 and 1) and from 324.98 to
530.14 um (groups 2 and 3).

Pool stages
~~~~~~~~~~~

Each stage of the round trip has its place, which the read hop and the SRAM input hold
depend on:

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Stage registers
     - Place
     - Held by
   * - Landing FIFO of a partition (edge 1), return landing register (edge 6)
     - Lane, in front of the partition's pins
     - The placer, pulled by the partition's pins
   * - Arbiter and bank request register (edge 2), bank output register (edge 4) and their
       clock gates
     - Lane, in a zone 40 um deep along the bank's pins (``BANK_PIN_ZONE``)
     - ``flow/snowbell/bank_zones.tcl``
   * - Return registers of a column (edge 5), one per partition
     - Lane of that column
     - The placer

The global placer does not keep the bank registers beside their banks by itself. On placement
a it left the request registers of banks 0 to 3 in the east lane, about 400 um from their
pins, and its placement regions could not be used on placement b, because it counts every bank
into each region's fixed area and diverges. So ``bank_zones.tcl`` moves every register of
``u_pool.g_bank[n]`` into its bank's zone after global placement, each to the nearest point, and
detailed placement legalises them there (1,358 registers on placement b). The other units are
left to the placer.

Note that the zones move the registers but not the buffers that placement had put on their
nets. On placement b the write data of bank 0, for example, runs from its registers in the
west lane to buffers at x = 1,787 to 1,841 um in the east lane and back to the SRAM's pins.
Such nets cross both bank columns on Metal5 twice, which is most of the Metal5 count as placed
below.

Pins
~~~~

The 108 north pins sit on Metal4 at a pitch of 8.16 um (17 tracks), centred over the pool
column, in the frozen order given in :doc:`integration`. Pin n, counted from 1 at the west end,
is at x = 1,151.04 + 8.16 (n - 1) um, so ``ts_data[0]`` is at 1,151.04 um and ``tx_data[57]``
at 2,024.16 um. The last 8 ingress pins, the 12 credit pins and the first 28 egress pins
stand over the bank columns, the other ingress pins over the west lane and the other egress
pins over the east lane.

The 105 west pins enter at the mouth of the west plain channel, because group 0 takes the west
edge north of it and group 2 south of it. They take Metal3 and Metal5 in turn, two pins per
0.42 um step, from y = 1,003.38 down to 981.54 um, centred on the die's mid-height of
992.25 um. From north to south they are the APB port, the scan outputs, ``test_mode``,
``scan_en``, ``clk``, ``rst_n`` and the scan inputs. ``flow/snowbell/pins.tcl`` places both
edges by query and stops if a port is left over.

Routing in the pool column
--------------------------

Cut lines
~~~~~~~~~

The top's traffic runs in the lanes, the corridor and the north strip. A cut is a line that
part of the traffic must cross, and we count the nets that cross it against the routing tracks
across it. A pin outside the pool column (a west port) is taken at the column's edge, where its
net enters.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Cut
     - Line and layers
     - A net crosses it when it has
   * - Lane, mid-height
     - y = 992.25 um across the lane, Metal2, Metal4 and TopMetal1
     - Pins in the lane both north and south of the line
   * - Lane, corridor's north edge
     - y = 1,054.62 um across the lane, the same layers
     - A pin in the lane north of the line and a pin anywhere in the column south of it
   * - Corridor
     - x = 1,587.60 um (the pool's centre) across the corridor, Metal3 and Metal5
     - Pins on both sides of the pool's centre, not all north and not all south of the corridor
   * - Metal5 over a bank column
     - The column's centre line, over both bank pairs, Metal5
     - Pins on both sides, all north or all south of the corridor, none in the north strip
   * - North strip, west or east end
     - x = 1,393.44 or 1,782.06 um across the strip, Metal3 and Metal5
     - A pin in the strip (north pins over the columns included) and a pin in that lane
   * - Mouth of the west channel
     - x = 5.28 um between groups 0 and 2, Metal3 and Metal5
     - A west port and a load inside the core

The lane's mid-height lies at the corridor's level, so a net can pass from the north half of
the pool to the south half through the corridor without crossing it. It sees the traffic
between the two partitions of one side and their banks. The narrowest section between the
north end of a lane and the corridor is beside the north bank pair, so the lane is counted at
the corridor's north edge too.

Tracks follow the kit's pitches, which the flow's track grid uses unchanged: 0.48 um on Metal2
and Metal4, 0.42 um on Metal3 and Metal5, 3.28 um on TopMetal1. Across the west lane that is
263.04 / 0.48 = 548 tracks on each of Metal2 and Metal4 and 80 on TopMetal1. The via stacks of
the four TopMetal1 straps in each lane take about six tracks of Metal2 and of Metal4 each, and
every strap two of TopMetal1. The corridor holds 203.28 / 0.42 = 484 tracks per layer, each end
of the strip 187 and the mouth 81. Over a bank column only Metal5 is free. The two pairs give
2 x 2,009 = 4,018 Metal5 tracks, but the via stacks from the top's TopMetal1 straps to the
banks' supply pins (see Power) block a track wherever they meet it, and only 1,680 tracks (42%)
cross a column clear. ``make cut-report`` counts the tracks on the database's own track grid,
less the supply wires, via stacks and obstructions near the line, and gets the figures in the
budget below.

Nets by interface
~~~~~~~~~~~~~~~~~

We count the nets from the ports of ``snowbell`` and ``chan_group`` and the units of the top,
with every unit where the floorplan puts it: the ingress, credit and status counters of
``top_ingress`` with the ingress at the north end of the west lane, ``top_egress`` at the north
end of the east lane, ``reg_file`` and the clock and reset logic in the corridor west of the
pool's centre, and the pool stages as in the table above, with the return registers of a column
at the corridor's level. A bus to several loads is one net per bit. A landing FIFO's head
(valid, write, bank, row, mask and data, 50 bits) goes to all eight arbiters, each grant returns
to the FIFO, and a bank's output register (valid, group and data, 35 bits) goes to the four
return registers of its column. The clock, ``scan_en`` and ``test_mode`` count as one net each.
The top's own scan segment is stitched after placement and is left out.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 8 8 8

   * - Signals
     - Lane W mid
     - Lane E mid
     - Lane W north
     - Lane E north
     - Corridor
     - Metal5, each column
     - Strip W end
     - Strip E end
     - Mouth
   * - North pins over the columns (8 ingress, 12 credit, 28 egress)
     -
     -
     -
     -
     -
     -
     - 20
     - 28
     -
   * - West ports (APB, ``rst_n``, ``scan_in``, ``scan_out``)
     - 8
     -
     - 8
     -
     -
     -
     -
     -
     - 102
   * - ``clk``, ``scan_en``, ``test_mode``
     - 3
     - 3
     - 3
     - 3
     - 3
     -
     -
     -
     - 3
   * - Ingress beat (35 common, ``in_valid`` per partition)
     - 36
     - 35
     - 37
     - 35
     - 36
     - 1
     -
     -
     -
   * - Credit pulses (4 per partition)
     - 4
     -
     - 8
     -
     - 4
     - 4
     -
     -
     -
   * - Drop, overrun and bad-channel counters to ``reg_file``
     -
     -
     - 412
     -
     -
     -
     -
     -
     -
   * - Channel map, credit control, owner table
     -
     -
     - 200
     - 64
     - 64
     -
     -
     -
     -
   * - Partition egress (27 per partition)
     -
     - 27
     -
     - 54
     - 27
     - 27
     -
     -
     -
   * - Configuration (39 common, a valid and a 33-bit answer per partition)
     - 39
     - 39
     - 73
     - 73
     - 107
     -
     -
     -
     -
   * - Resets and ``frame_sync``
     - 1
     - 1
     - 5
     - 4
     - 6
     -
     -
     -
     -
   * - Pool requests (4 x 50 head bits, and the grants)
     - 204
     - 204
     - 208
     - 208
     - 208
     - 8
     -
     -
     -
   * - Bank outputs to the return registers (35 per bank)
     - 70
     - 70
     - 70
     - 70
     -
     -
     -
     -
     -
   * - Returns to the return landing registers (33 per partition and column)
     - 33
     - 33
     - 66
     - 66
     - 132
     -
     -
     -
     -
   * - Scan links between partitions (8 per link)
     -
     -
     -
     - 8
     - 8
     - 16
     -
     -
     -
   * - Total
     - 398
     - 412
     - 1,090
     - 585
     - 595
     - 56
     - 20
     - 28
     - 105

For example, the pool requests cross the west lane at mid-height as the heads of groups 0 and
2, each of which reaches the banks in the other half of the lane (2 x 50), the heads of groups
1 and 3, which reach banks 0 and 1 north of the line and banks 2 and 3 south of it (2 x 50), and
four grants.

Budget
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Cut
     - Nets by interface
     - Tracks
     - Share
     - Nets on placement b
     - Share
   * - West lane, mid-height
     - 398
     - 1,118
     - 36%
     - 350
     - 31%
   * - East lane, mid-height
     - 412
     - 1,117
     - 37%
     - 457
     - 41%
   * - West lane, corridor's north edge
     - 1,090
     - 1,142
     - 95%
     - 665
     - 58%
   * - East lane, corridor's north edge
     - 585
     - 1,139
     - 51%
     - 570
     - 50%
   * - Corridor
     - 595
     - 966
     - 62%
     - 487
     - 50%
   * - Metal5 over the west column
     - 56
     - 1,680
     - 3%
     - 749
     - 45%
   * - Metal5 over the east column
     - 56
     - 1,680
     - 3%
     - 749
     - 45%
   * - North strip, west end
     - 20
     - 372
     - 5%
     - 51
     - 14%
   * - North strip, east end
     - 28
     - 372
     - 8%
     - 13
     - 3%
   * - Mouth of the west channel
     - 105
     - 160
     - 66%
     - 102
     - 64%

The counts on placement b are those of ``make cut-report`` on its placed database
(``3_place.odb``), which counts a net by the places of its pins, not by its route. A net split
by repeaters is counted as several nets there.

The global route takes 20% off Metal2, 30% off Metal3 and 5% off Metal5
(``GLOBAL_ROUTE_ADJUSTMENTS``), which leaves about 1,010 tracks in a lane and about 800 in the
corridor. By interface the corridor then stands at about 75% of what the router can use, and
one cut does not fit at all. The west lane at the corridor's north edge carries everything
between the north end of the lane and the corridor, and 412 of its 1,090 nets are the 24 drop
and overrun counters and the bad-channel counter of ``top_ingress``, which ``reg_file`` reads.
The counters are updated from a few event registers (drop, overrun, bad and the channel number,
seven nets), so with the counters at the corridor's level beside ``reg_file`` the cut carries
1,090 - 412 + 7 = 685 nets, 60% of its tracks. The placer finds such a place by itself: on
placement b the cut carries 665 nets.

Over the bank columns the placed count is far above the interface count. A query of the same
database by driver finds 269 of the 749 nets driven by buffers and 182 by flops, most of them
bank request registers whose buffers stayed in the other lane (see Pool stages), about 190 by
logic gates, and 82 by partition pins (33 outputs each of groups 1 and 3, the width of a
configuration answer, and the scan links of groups 0 and 2). Together they take 45% of the clear
Metal5 tracks, which still leaves room.

The mouth is 64% full with 102 nets (the 105 west ports less ``paddr[1:0]`` and ``penable``,
which the netlist leaves without a load). Those nets then run 1,125 um along the channel. The channel holds
no rows, and ``pdn_clip.tcl`` removes the TopMetal1 straps over it, so no via stack closes
their tracks on the way to the corridor.

The check is the global route. On placement b it finished with no overflow on any layer, at 21%
usage, before the detailed route was started.

Clocks
------

``clk`` enters on the west edge at the mouth of the west plain channel. The channel has no rows,
so the pin's own net crosses it (about 1,130 um) to the first ``sg13g2_buf_16`` of the trunk at
the channel's east end, and the chip's clock driver sees that wire (the SDC models it with an
``sg13g2_buf_4``). From there trunk repeaters at most 400 um apart carry the clock along the
corridor to the root buffer, midway between the two bank columns. From the root, branches of
``sg13g2_buf_8`` repeaters at most 300 um apart run to:

- each partition clock pin, ending in a buffer in the lane beside the pin;
- the west and the east half of the corridor;
- the north and the south half of each lane.

A corridor or lane branch ends in a head buffer at the centre of its sinks. The head drives one
tap for the branch's registers, one for its clock gates and, in a lane, one beside each bank
clock pin of that half. The trunk and every branch net above the taps carry the non-default rule
``clock_trunk`` (double width and spacing). The router chooses their layers. Its clock layer
range covers every net of the tree, not just the trunk, and held to Metal5 and TopMetal1 the
global route of run t1 did not converge, so the range is left open. The north strip holds no
register, since ingress and egress sit at the north ends of the lanes under their pins, so the
north halves of the lanes serve it and it has no branch of its own.
``flow/snowbell/clock_tree.tcl`` builds all of this by query from the floorplan before the tree
builder runs, and the tree builder then works only below the register taps, the gate taps and
the gated clocks, with ``sg13g2_buf_4`` cells, an ``sg13g2_buf_8`` at each subtree root and
clusters of eight.

The placer puts a clock gate beside its enable logic, which can be 270 um from its registers.
Before the tree is built each gate moves to the centre of its registers, and a gate whose
registers lie on both sides of the bank columns gets a copy that clocks those on the side with
fewer. Two gates of the stage-5 return registers are copied on the current placement
(``u_pool.g_return[1].g_group[0]`` and ``[2]``). The copy has the same enable and test-mode
inputs, so the gated clock is unchanged.

The tree is balanced at the slow corner, with the flow's wire model fitted to sign-off's
extraction, by ``flow/snowbell/clock_balance.tcl``. At this stage delay is only ever added, as
chains of ``sg13g2_buf_1`` in front of a tap or pin buffer, and every step is measured again
after the new cells are legalised:

1. The mean latency of the registers behind every register tap and gate tap goes to one target
   T, the latest of those means and of each partition pin's arrival plus the partition's
   insertion delay. T is a register latency, so the gates' own delay is inside it.
2. A gated group whose registers' mean ends up more than 0.10 ns after T has its gate moved up
   the tree above it, one buffer at a time, where the net above has room within the fanout
   limit of eight.
3. Each leaf net, a net at the clock pins of the top's rise-edge registers, whose registers'
   mean is more than 0.10 ns before the latest leaf (``CLOCK_LEAF_WINDOW``) gets delay in front
   of its driver. A driver that also feeds other clock buffers first gets a leaf buffer of its
   own for the registers, so that the delay reaches no other leaf. Partition and bank clock pins
   are no leaves.
4. Each partition pin goes to the mean of the top's registers less the partition's insertion
   delay, and each bank clock pin to 0.5 ns before the mean of its own output registers
   (``BANK_CLOCK_LEAD``). Each bank tap starts about 1 ns before its output registers, since
   it hangs from the head beside the register and gate taps, so this step only ever adds delay.

The flow rebuilds the tree and the chains from the placed database on every run, so a change of
the partition's insertion delay is balanced again from scratch. The steps print every tap, pin
and bank lead as they go. They are the flow's estimate on placement's wire model, and the clock
report on the final layout is what judges the targets. Running steps 3 and 4 again on the
global route's parasitics was tried in run t1, and detailed placement inside the incremental
route then stopped on a diode of the route stage's antenna repair (DRT-9419). A trial global
route inside the route stage's first hook was then measured on run t1's tree stage: it put the
top's mean 0.44 ns later than sign-off's extraction of the final layout and the copies 0.30 ns
early, so it does not foretell the targets and no balance runs there.

The last balance is a post-route step of the flow, not an ECO of a frozen design. It runs in
the ECO stage on the routed top (``flow/snowbell/clock_eco_balance.tcl``), where the wires are
extracted as sign-off extracts them. ``CLOCK_ECO_BALANCE`` is 1 in the Makefile, so ``make
signoff`` runs it. On run t1's routed database that extraction gave the clock report's figures
to the picosecond (mean 3.819 ns, skew 0.366 ns, bank leads 0.198 to 0.568 ns), and the step
prints the same figures before it changes anything in every run. A copy's offset is its mean
less the top's mean, so a negative offset is early. The copies read 0.025 ns earlier in the ECO
stage than in the flat design, since the partition is its timing view there, and the step
leaves that difference in. At the slow corner the step:

5. measures the delay of every existing chain cell from the arrivals at its input and output,
   and takes the mean in front of each kind of driven cell as the step;
6. takes chain cells out, one at a time from the driver's input up, in front of the driver of
   a leaf whose own latest register is more than 0.10 ns after the top's mean
   (``CLOCK_ECO_LEAF_WINDOW``), while the delay taken out stays within half a step of that
   excess less 0.05 ns. It then takes the top's latest register L as the leaves now stand,
   and adds to the driver of each leaf whose own earliest register is more than 0.25 ns
   before L (``CLOCK_ECO_SKEW_GOAL``) the fewest cells that bring it past, as far as that
   leaf's own latest register stays at or before L. The tree builder's dummy loads on a leaf
   move with it. A leaf whose driver also feeds other clock buffers, or is a tap or branch
   buffer, is left alone, and the log names the five earliest and five latest leaves after
   the step and marks those left alone;
7. brings each bank clock pin to 0.5 ns before its own output registers as the leaves now
   stand, taking chain cells out where the pin is late and adding them where it is early;
8. brings each partition pin plus the insertion delay from ``make chan_group-latency`` to the
   top's mean, with chain cells in front of the branch buffer at the pin (``clock_partition_0``
   to ``3``, an ``sg13g2_buf_8``). Where less than half a step is left early, that buffer goes
   one size down (``sg13g2_buf_4``) only if its change, timed again on its unchanged wires,
   leaves the copy nearer its target. Sign-off's slew check covers the partition pin at every
   corner.

The figures after the change are foretold from the measured steps, since the new nets have no
wires until the route. On run t1's routed database they were skew 0.250 ns, copies -0.031 to
-0.013 ns in the ECO stage's view, bank leads 0.437 to 0.550 ns, with 82 cells in, out or
resized (a dry run of the stage, not a routed result). Timed with sign-off's extraction and
``func.sdc`` on that database, the change left setup at slow at +0.330 ns and hold at fast at
+0.059 ns. After the step the stage sizes up the driver of each net that is over, or within 10% of,
a slew or load limit at either corner on the extracted wires (``ECO_SLEW_MARGIN``,
``ECO_CAP_MARGIN``), repairs setup in the functional mode on the extracted wires to a margin of
0.05 ns (``ECO_SETUP_MARGIN``), and repairs hold to 0.02 ns (``ECO_HOLD_MARGIN``) on placement
estimates. It then destroys every wire and routes the whole top again on the kept guides, so the
clock nets take new wires along the same guides. Every net that the step made or changed is marked
for the incremental route, and one that the route still leaves without guides, since its pins share
one gcell, gets guides over its gcells on Metal1 to Metal3. Only the new and resized cells move in
legalisation. The stage runs in two rounds: the second measures and balances the tree again on the
first round's routed wires, then sizes, repairs and routes the whole top again in the same way. The
clock report on the final layout judges what the route makes of it, and sign-off's slack check
covers both modes at both corners, the shift paths at the lockup latches included. A target missed
there stands in ``signoff/pending`` with its figure.

In release 1.3 the step started from a skew of 0.285 ns, copies 0.053 to 0.063 ns early and bank
leads of 0.172 to 0.587 ns, and foretold 0.244 ns, 0.049 to 0.058 ns early and 0.440 to 0.558 ns.
Its own measurement on the stage's output after the new route read 0.283 ns, 0.054 to 0.066 ns
early and 0.394 to 0.586 ns. Three of its new nets were left open by that route, before the
guides above were added, so the clock report did not judge the layout
(``runs/release_1_3.rst``).

The partition's insertion delay is the mean latency of its registers counted from the cells
that its ``clk`` pin drives, read at the slow corner on sign-off's extraction of the partition
(``make chan_group-latency``, ``flow/chan_group/latency.tcl``). The timing view's clock tree
arcs give only the earliest and the latest register, and the flow's own extraction gives the
partition's tree about a quarter less delay than sign-off's at the slow corner.

A delay cell (``sg13g2_dlygate4sd3_1``) goes in front of every lockup latch that a partition
pin feeds, because in release 1.1 the route stage's hold repair left those shift paths at
-0.22 ns. The latches are active low and are not among the rise-edge registers that the skew
target counts. Their hold and setup in ``shift`` are sign-off's slack check at both corners.

The partition's own tree is built by the tree builder over its 5,201 registers and its 48 slot
clock gates, with an ``sg13g2_buf_8`` root and ``sg13g2_buf_4`` elsewhere. The builder's own
choice, ``sg13g2_buf_16`` at every level, took 12.6 mW of the partition's 35.8 mW at the
workload in release 1.2 (``runs/power_recovery.rst``).

The tree must meet these targets at the slow corner on the final layout. The clock report
(``make clock-report``, a step of ``make signoff``, ``scripts/clock_report.sh``) judges each of
them on sign-off's netlists and extraction of both levels, with every partition register in the
flat design:

.. list-table:: Clock tree targets at the slow corner
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - Reason
   * - Skew over the top's rise-edge ``clk`` registers
     - 0.30 ns
     - Hold cells and setup margin on the top's paths
   * - Offset of each partition copy's mean from the top's mean
     - 0.10 ns
     - Partition port budgets are set against each level's mean
   * - Lead of each bank clock pin on the mean of its own output registers
     - 0.35 to 0.65 ns
     - The read hop and the SRAM input hold below
   * - Slew at a bank clock pin
     - 0.19 ns
     - The SRAM hold table row used below

Release 1.2's tree, the tree builder's own over the whole top, missed all but the last of these.
Its clock report at the slow corner read 0.897 ns of skew, copies from -0.066 to +0.187 ns and
bank leads from -0.156 to +0.197 ns, with banks 0 and 1 clocked after their own output registers.
Run t1, the tree described here on this change's partition (``runs/power_recovery.rst``), read
at its tree stage a mean of 3.821 ns over the top's registers with 0.220 ns of skew, partition
pins plus insertion delay 0.076 to 0.084 ns before that mean, and bank leads of 0.458 to
0.549 ns, all with the flow's wire estimate. On its global route the skew grew to 0.389 ns as
the branch wires took their routes. Its clock report on the final layout, without the ECO stage,
read 0.366 ns of skew, copies 0.114 to 0.132 ns before the top's mean (3.819 ns), bank leads of
0.198 to 0.568 ns and a bank clock slew of at most 0.045 ns, so three of the four targets are
still missed. The copies are early by the same amount in each, which puts about 0.12 ns of the
miss in the partition's insertion delay as the flow counts it.

The port budgets are set against the mean clock arrival at each level's own registers. A
partition's timing views are written with its clock propagated, so every arc carries its
insertion delay, and the top's timing and repair see the partitions through them. Flat timing
(``make flat-timing``) times every path across the boundary with both trees propagated.
Sign-off's clocks check reads the clock-pin slew only at the typical corner, where it holds
every clock pin to 150 ps.

``pclk`` reaches only ``apb_bridge``. The crossings between ``clk`` and ``pclk`` are the
four-phase handshake of the APB bridge, whose address and data sit in hold registers that are
stable for at least two cycles of the receiving clock before the synchronised request arrives,
and the core reset state synchronised to ``pclk``. They are bounded at 8.0 ns with
``set_max_delay -ignore_clock_latency`` and have no hold check. The bound is on the data path
alone, so the trees' latencies (about 3.8 ns for ``clk`` and 1 ns for ``pclk`` at the slow
corner) do not move it. It is under one core period, so data that changes with a request has
settled before the request passes the two synchroniser stages.

Per-slot context registers and idle bank pipelines are clock gated with ``sg13g2_slgcp_1``
inside the ``clock_gate`` wrapper. In ``shift`` ``test_mode`` holds every gate open.

Resets
------

Each reset asserts asynchronously and deasserts through a two-stage synchroniser. ``rst_n``
is synchronised once and then reaches every unit through a four-stage reset pipeline. Every
stage asserts asynchronously and releases one cycle after the one before, so the release
crosses the die one register stage at a time. The first three stages are shared, and the last
one has a register for each partition's ``rst_n`` and for each unit of the top. ``presetn`` is synchronised on ``pclk`` inside ``apb_bridge``. The
asynchronous paths are bounded at 8.0 ns with ``set_max_delay``. In ``shift`` ``test_mode``
holds both resets inactive.

What each reset alone does, and the minimum length of each, is specified in :doc:`interface`.
The lengths come from the depths above. ``rst_n`` lasts at least 32 ``clk`` cycles, for the
two-stage synchroniser and the reset pipeline, and at least 4 ``pclk`` cycles, for the APB
bridge to see the core's reset state and withdraw a pending request before the released core
could take it again. ``presetn`` covers its synchroniser and the return of the four-phase
handshake.

Scan
----

Every flop is a scan flop. The partition has eight ``clk`` chains of equal length. Top chain k
(0 to 7) runs from ``scan_in[k]`` through chain k of groups 0, 1, 2 and 3 in turn, then through
a top segment to ``scan_out[k]``. A ``scan_lockup`` latch (``sg13g2_dllrq_1``, transparent
while ``clk`` is low) follows each partition. The links between the partitions, the latches and
the connection from the last latch to ``scan_out[k]`` are in the top's RTL, so the top's
equivalence check compares every partition pin. Only the top segment, between the latch after
group 3 and ``scan_out[k]``, is stitched by the flow, after global placement
(``flow/snowbell/scan.tcl``), as a snake over the clk flops in eight strips from west to east.
On placement b each top segment holds 434 or 435 flops. Chain 8 holds the 90 ``pclk`` flops of
``apb_bridge``. No chain ends on the first stage of a synchroniser.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Grid
   * - ``chan_group``
     - Metal1 rails on every row, Metal5 straps 2 um wide, and TopMetal1 straps 4 um wide, VDD
       and VSS alternating every 60 um, that are the block's supply pins
   * - ``snowbell``
     - Metal1 rails on the rows of the pool column. TopMetal1 straps 2.2 um wide, VDD and VSS
       alternating every 60 um, over the pool column outside the banks (``pdn_clip.tcl`` cuts
       them off over the partitions and the plain channels). TopMetal1 straps 4 um wide over
       each whole bank column, VDD and VSS alternating every 20 um. TopMetal2 straps 6 um wide
       across the whole die from west to east, VDD and VSS alternating every 20 um.

The TopMetal2 straps join each partition's TopMetal1 pins where they cross them, and the top's
TopMetal1 straps. The top is fed only at the ends of its TopMetal2 straps on the west and east
edges, where the chip's grid joins. ``flow/snowbell/power_sources.py`` writes those feed
points from the floorplan database for the sign-off's IR analysis.

Turned banks
~~~~~~~~~~~~

Turned, a bank's Metal4 supply pins run east to west, parallel to TopMetal2, so the TopMetal2
straps cannot reach them directly. ``VDD!`` and ``VSS!`` lie in the 39 um strip along the pin
edge, and ``VDDARRAY!`` and more ``VSS!`` pins cover the rest of the bank. The plan reached the
banks with TopMetal1 straps over the 39 um strip of each column alone, which would leave every
``VDDARRAY!`` pin unconnected (:doc:`design_review`, row 26). So the TopMetal1 straps run north
to south over the whole width of each bank column, with a via stack through Metal5 wherever a
strap crosses a pin of its own net, and meet the TopMetal2 straps above. ``VDDARRAY!`` is joined
to VDD. Nothing crosses a bank column from north to south, so the straps take no track that a
signal needs, but their via stacks close Metal5 tracks over the banks, which the cut count
above includes.

IR drop
~~~~~~~

The IR limit of 3% per rail is split as 2% at the top and 1% in a partition, because the drops
of the two levels add. At 1.2 V these are 24 mV and 12 mV. The top's share is counted from the
TopMetal2 strap ends and the partition's from its TopMetal1 pins. Release 1.2 measured 176.6 mW
at the typical corner on the workload, 35.8 mW of it in each partition
(``runs/release_1_2.rst``), so about 150 mA per rail. A strap fed at both ends with an
even load drops IR/8 at its middle. With about 50 straps per net of 0.0145 ohm/sq x 3,175 um /
6 um = 7.7 ohm each, the TopMetal2 drop is 3.0 mA x 7.7 ohm / 8 = 2.9 mV. In a partition a
Metal1 rail is tapped every 120 um by the TopMetal1 straps of its net, and the drop along it is
a few tens of microvolts. Sign-off's static analysis of release 1.2 read 0.75% at the top and
0.11% in the partition. So both levels stay well inside their shares, and the grid is sized by
the joins and the via arrays rather than by the drop. Currents are also far below
the technology LEF's DC limits.

The TopMetal2 straps are 6 um wide, so the kit's TM2.bR rule applies. Lines wider than 5 um
that run side by side for more than 50 um must be at least 5 um apart. The straps are 14 um
apart, and the top has no ring. The kit's DRC deck writes this rule with shielding on, so two
wide lines that face each other hide one another and the deck passes them. The project's own
check (``scripts/check_tm2_spacing.py``) measures without shielding.

Verification of these figures
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Checked by
   * - Throughput of 12 samples every 8 cycles, 71.8-cycle sender pacing
     - Bench run ``workload``
   * - Seven-cycle round trip for all 32 pairs, reads from both columns in one cycle, order
       under contention
     - ``tests/pool``
   * - Utilization, aspect ratio, pin sides and heights, bank orientation and columns, lanes,
       corridor and strip, keep-outs, chains, routing layers
     - ``scripts/check_floorplan.py``, which ``make check-floorplan-selftest-top`` must see fail
       on a turned and a moved bank
   * - Cut-line counts
     - ``make cut-report``, and the global route without overflow (placement b)
   * - Slack of every pool stage
     - ``make pool-report`` at placement. ``make flat-timing`` in release 1.1
       (``runs/release_1_1.rst``), in which every stage of all 32 pairs met setup and hold at
       slow and fast (least setup +0.519 ns at slow, least hold +0.088 ns at fast, table in
       :doc:`integration`, section Seven-cycle round trip)
   * - Read hop, SRAM hold, port budgets in all four copies
     - ``make flat-timing`` in release 1.1. Stages 2-3 (SRAM inputs) and 3-4 (read hop) met at
       both corners for all 32 pairs, and every partition port met its budget in all four
       copies.
   * - Bank clock slew
     - Clock report of the hand-off package (``build/handoff/snowbell/clock/``), see Clocks
   * - IR drop
     - Sign-off's ir check in release 1.1: worst 0.76% at the top (share 2%) and 0.11% in the
       partition (share 1%)
   * - TM2.bR spacing
     - ``make tm2-spacing`` in release 1.1: no violation on the top's final GDS, closest wide
       lines 14.0 um apart
   * - Grid connection of every bank supply pin
     - Sign-off's grid and macros checks in release 1.1

Risks
-----

The floorplan carries the risk. The read hop has 1.1 ns of slack at placement with ideal clocks
and depends on the bank output registers staying in their zones and on the early bank clock.
The request hop from a landing FIFO to a bank request register has only 0.394 ns at
placement b, and its long wires through the corridor are the first to suffer if the route
detours. The buffers that stay outside the bank zones lengthen the SRAM input nets, which helps
their hold and costs Metal5 tracks. The 105 west pins fill the mouth of a 34 um channel at one
pin per track on two layers and share it with the clock. The bank inputs need hold cells at the
slow corner, which a flow that fixes hold only at the fast corner would miss.
