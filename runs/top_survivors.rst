snowbell: surviving mutants of the top
======================================

The top's mutant draw passes its bars on commit d4c7a41, with four survivors. Each of them was
worked through in the RTL and then simulated by hand on a copy of the RTL. None of them could be
shown at the top's ports by a functional bench, so no extra bench was added and
``signoff/snowbell.toml`` is unchanged.

Sign-off run
------------

::

  signoff run signoff/snowbell.toml --only lock,design,bench,mutants,coverage -j 6 --out build/survivors/signoff_before

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 117 s
  PASS  coverage     3 of 3 items passed, 132 s
  PASS  mutants      2 of 2 items passed, 663 s
          note: survivor 21 (all): rtl/scan_lockup.sv:8: u_group0.u_mapper.u_symbols.g_slot[0].u_gate.clk stuck at 1 at pin GATE_N of g_scan[2].scan_lockup_tail.u_cell
          note: survivor 22 (all): rtl/pool_bank.sv:25: '~write' stuck at 1, in the logic of u_pool.u_bank5.rdata
          note: survivor 30 (all): bit 0 of 'slot_filled[current_branch] <= 1'b1' stuck at 1 in 'or', in the logic of u_group2.u_interleaver.g_context[1].slot_filled (Yosys's $or, pin B, bit 0 of 12)
          note: survivor 101 (control): rtl/bank_pool.sv:160: u_pool.g_bank[2].u_request_gate.enable stuck at 1 as the condition of 'arbiter_priority <= winner + 2'd1;', in the logic of u_pool.g_bank[2].arbiter_priority
  SIGNOFF PARTIAL snowbell (not signed off): 5 passed; not run: gatesim, size, ...

The run took 11 minutes on six threads. ``mutants/mutants.csv`` gives:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survived
     - Replaced as equivalent
     - Bar
   * - all
     - 27 of 30 (26 failed, 1 hung)
     - 21, 22, 30
     - 1
     - 26
   * - control
     - 19 of 20
     - 101
     - 2
     - 14

Each mutant's runs start once from zeros and once from ones (``+verilator+rand+reset+1``), as
the commands in ``mutants/bench0`` and ``mutants/runs`` show.

Method
------

Each survivor was written into a copy of its RTL file in ``build/survivors``. The top bench was
built with sign-off's own Verilator command (``bench/build.log.cmd`` of the run above), with the
copy in place of the original file and a monitor bound into ``snowbell``. The monitor folds
``tx_data``, ``ts_credit`` and ``scan_out`` into a hash at every ``clk`` edge, and ``prdata``,
``pready`` and ``pslverr`` at every ``pclk`` edge, and counts the cycles in which two or more
partitions ask bank 2 at once. Runs ``workload`` and ``mixed`` were made from both starts.
Mutants 22 and 30 were applied more widely than drawn (all eight banks, and every slot context
of every partition), and 21 and 101 exactly as drawn.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Copy
     - Change
     - ``workload``, zeros and ones
     - ``mixed``, zeros and ones
   * - none
     - 
     - ``875d6e44fb6852cf``
     - ``af0568359034509e``, bank 2 contended in 990 cycles
   * - 21
     - chain 2's tail latch with ``GATE_N`` at 1
     - zeros: equal; ones: ``a21d6e44fb6852cf``
     - not run
   * - 22
     - ``A_REN`` = ``enable``
     - equal
     - equal
   * - 30
     - ``slot_filled[0]`` set with every other branch's flag
     - equal
     - equal
   * - 101
     - bank 2's priority loaded in every cycle
     - equal
     - equal, bank 2 contended in 978 cycles

The ``clk`` hash is given. The ``pclk`` hash was the same in every run.
Every run printed ``BENCH PASS``. These are two runs of the bench, not a proof, and the verdicts
below rest on the RTL.

Survivors
---------

Mutant 21 (``scan_lockup.sv:8``, chain 2's tail latch never opens). The latch after group 3
(``snowbell.sv:439`` to ``443``) takes group 3's ``scan_out[2]``, which the partition's RTL
drives low (``chan_group.sv:49``, ``assign scan_out = '0;``). The unchanged latch opens in the
first low phase of ``clk`` and passes that 0 to ``scan_out[2]``. The mutant latch keeps its
power-up value. From zeros nothing changes, and from ones ``scan_out[2]`` stays 1, which the top
bench does not read. A bench check that ``scan_out[7:0]`` is low in function would hold for the
RTL only: the interface document (Snowbell-QAM interface, Top ports, ``scan_out``) has the top's
own flops stitched in front of the output after synthesis, so on the netlist ``scan_out`` carries
the last flop of the top segment. The latch's job is in shift mode on the stitched netlist, where
the scan shift simulation drives every chain. The four-state reset simulation does catch the
mutant, because ``scan_out`` is one of its control outputs::

  sh scripts/fourstate.sh --build build/survivors/scratch/fourstate_orig
  FOURSTATE PASS: no control output unknown in 10000 clk cycles after reset (RTL, 46.4 s)

  sh scripts/fourstate.sh --replace build/survivors/scratch/rtl_m21 --build build/survivors/scratch/fourstate_m21
  unknown at 278.272 ns: scan_out = 9'b000000x00
  FOURSTATE FAIL: 20000 unknown control outputs, 0 other errors (RTL, 49.7 s)

That check runs in CI (``make ci-fourstate``) but does not count in sign-off's draw.

Mutant 22 (``pool_bank.sv:25``, bank 5's read enable also high during a write). The kit's SRAM
model then writes the same word and also loads the written word into ``A_DOUT`` (write-through).
The memory's contents do not change. ``A_DOUT`` is registered only in ``bank_out_data``
(``bank_pool.sv:208`` to ``210``), whose clock gate opens on ``bank_read_valid``
(``bank_pool.sv:201`` to ``206``), and ``bank_read_valid`` is set only in the cycle after the
bank took a read (``bank_pool.sv:194``, ``bank_req_valid & ~bank_req_write``). So the word taken
is always that read's, and a write-through in the capture cycle changes ``A_DOUT`` only after
the edge. No input can show the mutant. The interface document (Snowbell-QAM interface,
Partition ports) already says that the SRAM's output after a write is never used.

Mutant 30 (``grp_interleaver.sv:139``, the filled flag of branch 0 set at every wrap). The flag
of branch 0 is 0 in the design, since the flags are set only for branches 1 to 11
(``grp_interleaver.sv:138``). Flags are read only as ``current_filled`` (line 98), which travels
with ``visit_direct`` (lines 212 and 213) down to ``land_filled`` and ``land_direct``.
``land_direct`` is 1 exactly when the branch is 0, and both uses mask the flag then:
``read_push = alive && !land_direct && land_filled`` (line 253) and
``allocate_ready = land_direct || !land_filled`` (line 256). No input and no start state can show
the mutant.

Mutant 101 (``bank_pool.sv:160``, bank 2's arbiter priority loaded in every cycle). In a cycle
without a grant the winner is 0 (``bank_pool.sv:138``), so the mutant sets the priority to 1
after every idle cycle of bank 2, where the design keeps the last winner plus one
(lines 159 and 160). That changes only which partition wins a conflict on bank 2 that follows an
idle cycle. Bank 2 holds words 1,024 to 1,535, parts of the regions of channels 3 and 4, so at
most two partitions meet there. The loser's head and the requests behind it wait one cycle more.
Data and each partition's order stay the same, and the interface document (Snowbell-QAM
interface, Partition ports) states that the slot's samples do not move with that wait. In run
``mixed`` the mutant changed the bank's conflicts (990 contended cycles against 978) and no top
output changed in any cycle. One path that could reach a port is a disabled slot's idle report,
which waits for the slot's last read (``grp_mem_port.sv:233``) but also for a drain count of 15 cycles
(``grp_config.sv:46`` and ``126``). No sequence was found that shows the mutant at the top's
ports. This is an argument, not a proof.

The arbitration rule itself is specified (Snowbell-QAM interface, Where requests meet: the
search starts at the partition after the last one served, however long ago). The pool's unit
test of commit 42a11c3 passed on the mutant copy::

  POOL_RTL=build/survivors/scratch/rtl_m101/bank_pool.sv POOL_BUILD=build/survivors/scratch/pool_m101 sh tests/pool/run.sh
  POOL PASS: 32 partition-bank pairs at 7 cycles, 192 opposite-column read pairs at 7 cycles, 192 contended reads in order

Since commit 4e91117 the pool test checks the rule on every bank, last-served partition and set
of two to four partitions asking at once, after 0, 1 or 6 idle cycles, and on the same mutant it
ends ``POOL FAIL: 46 errors, ... 1010 of 1056 arbitration cases in round-robin order`` (its
selftest plants the same fault). The pool test is not a bench of the top, so the draw still
counts the mutant as a survivor.

Open
----

- Mutant 101 is caught by the pool test only, so sign-off's draw keeps it as a survivor.
- Mutant 21 is caught by the four-state simulation only, so sign-off's draw keeps it as a
  survivor.
- Mutant 101 is not proved unreachable. Survivors 22 and 30 are, by the lines above, but
  sign-off's own analysis did not replace them.
- Gate-level simulation was not run.
