Release 1.1
===========

Release 1.1 is ``make signoff`` once from a clean checkout, then ``signoff run --release`` at
both levels on what it built. It rebuilds both levels with the changed routed-database ECO stage
(commit 33e60c4), whose faults failed the top in `release 1.0 <release_1_0.rst>`_. Every figure
below is from this run unless another run is named.

The checkout was a clean clone of commit 2011935, standing beside the locked limits, so the lock
check ran. ``make signoff`` started on it at 04:24 UTC. During the top's detailed route (06:18)
the checkout was fast-forwarded to commit ab27d51, which changes no input of any build stage:
it takes the four pending rows of the top out of ``signoff/pending``, makes flat timing's stage
1-2 start also at each landing FIFO's read pointer and count (``scripts/flat_timing.tcl``), and
changes records and the README. So the sign-off runs, the own checks and the release runs read
ab27d51's pending list and flat timing script, and every database was built from 2011935's flow,
whose files ab27d51 holds unchanged.

Verdicts as printed
-------------------

::

    SIGNOFF PASS chan_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS snowbell: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off at the release bars. ``make signoff`` itself ended ``9 passed,
0 failed``: its sign-off runs printed ``SIGNOFF PASS chan_group: 28 passed`` and
``SIGNOFF PASS snowbell: 30 passed``, each writing its figures to ``runs/signoff.csv`` (record
not applicable there), and the release runs' record checks then compared against those rows and
passed. The partition's rows came out equal to those already in the repository; the top's 17
rows are new and are the ones now in ``runs/signoff.csv``.

How the run went
----------------

- Partition: synthesis to filled GDS and views in about 30 minutes, eight threads.
- Top: global route with no overflow (3,562,624 um); detailed route and its antenna rounds in
  1 h 40 min on twelve threads, 0 violations. A CI run in another clean clone shared the machine
  for 26 minutes of it.
- Top ECO stage (``make snowbell-eco``, twelve threads), on extraction as sign-off makes it::

      eco before: slow setup 0.471549 ns, hold 0.250771 ns
      eco before: fast setup 3.103935 ns, hold 0.024195 ns
      eco before: 0 slew, 1 capacitance and 0 fanout pins over
      eco: place12158 sg13g2_buf_1 -> sg13g2_buf_2
      eco sized: 1 cells; 0 slew, 0 capacitance and 0 fanout pins over on the old wires
      eco: 1 cells new, resized or moved; 25643 nets routed again
      eco after: slow setup 0.440675 ns, hold 0.260677 ns
      eco after: fast setup 3.088564 ns, hold 0.054394 ns
      eco after: 0 slew, 0 capacitance and 0 fanout pins over

  The stage took 71 minutes (06:46 to 07:57 UTC) with its full route on the kept guides to 0
  router violations and three antenna rounds (55, then 8, then 1, then 0 antenna violations). No ``repair_timing`` or ``repair_design``
  ran, since there was no setup, hold or fanout miss.
- The top's routed database before the ECO was byte for byte the same as release 1.0's
  (``cmp`` of the two ``5_route_pre_eco.odb``), so the route repeats exactly at twelve threads.
- The release runs were started beside the last own checks of ``make signoff``, each with its
  own ``--out``, on the same build: the partition's once ``make signoff`` had started the top's
  sign-off run, the top's after the partition's release run (08:26 to 08:48 UTC).

The first whole run of the changed stage
----------------------------------------

Before this release, the changed stage ran whole on release 1.0's routed database before its
ECO (``make snowbell-eco snowbell-final snowbell-fill handoff`` in release 1.0's checkout,
fast-forwarded to 2011935), and gave the same ``eco`` lines as above. A sign-off run of that
layout (no ``--record``) failed routing, drc and electrical only with ``nothing fails under the
pending row``, since the rows for release 1.0's misses were still listed, and passed every other
check with the figures of the table below. That is why ab27d51 took the rows out.

Figures of the release runs
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - chan_group
     - snowbell
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed
   * - Setup slack, slow (ns)
     - +0.244 (``rst_n`` to a slot's clock gate)
     - +0.519 (group 3's landing FIFO read pointer to bank 3's request address)
   * - Hold slack, fast (ns)
     - +0.079 (``in_sop``)
     - +0.036 (``ts_data[11]`` to its input register)
   * - Timed endpoints
     - 23,952
     - 18,457
   * - Slew, load, fanout
     - 0 pins over at every corner
     - 0 pins over at every corner (worst load 282.7 fF of 300 at slow)
   * - Routing, DRC, antenna
     - 0, 0, 0
     - 0, 0 (862 KLayout rules and density), 0
   * - IR drop, worst
     - 0.11% (1.32 mV)
     - 0.76% (9.08 mV at ``clkbuf_6_40_0_clk_regs``)
   * - Power, typical, workload (mW)
     - 35.83
     - 176.6 (each partition counted with its own 35.83)
   * - Gate-level simulation
     - 18 of 18
     - 24 of 24
   * - Cells after synthesis
     - 42,430
     - 17,188
   * - Die area (um2)
     - 1,088,756
     - 6,301,184
   * - Wire length (um)
     - 1,511,649
     - 3,059,870

Own checks in ``make signoff``
------------------------------

All pass on the release build:

- ``check-floorplan`` at both levels, and its selftest fails on the four planted faults of the
  top.
- ``scan-shift``: every chain shifts on both final netlists, and the cut, skipped, latch and
  enable copies fail as they must.
- ``fourstate``: no control output unknown in 10,000 ``clk`` cycles after reset (RTL), and its
  selftest sees it fail on four planted faults.
- ``tm2-spacing``: 0 TM2.bR violations on the top's final GDS, closest wide lines 14.0 um apart.
- ``current-density``: partition worst 20.81%, top worst 49.77% of the LEF's DC limit (Metal1).
- ``flat-timing``: all four runs pass. Worst setup +0.262 ns at slow (func, inside group 1, from
  the interleaver to the ingress), worst hold +0.068 ns at fast (the register file's answer
  register). Pool stages over all 32 partition-bank pairs, with stage 1-2 starting also at the
  landing FIFO's read pointer and count: least setup +0.519 ns at slow (group 3 to bank 3,
  stage 1-2), least hold +0.088 ns at fast (group 0 to bank 7, stage 2-3). The partition's port
  budgets are met in all four copies. The table of all 32 pairs is in the integration notes,
  section Seven-cycle round trip.

Excerpt of flat timing's reports (``build/flat/``, release 1.1)
---------------------------------------------------------------

::

    Whole design, func, slow
      worst setup    0.262 ns  u_group1/u_interleaver.visit_slot[0]$_DFF_P_/Q -> u_group1/u_ingress.g_slot[3].current_word[7]$_DFFE_PP_/D
      worst hold     0.261 ns  u_pool.g_bank[2].bank_read_group[1]$_DFF_PN0_/Q -> u_pool.g_bank[2].bank_req_addr[0]$_DFF_P_/SCD
    flat timing: PASS

    Whole design, func, fast
      worst setup    2.849 ns  u_group0/in_data_q[19]$_DFF_P_/Q -> g_scan[5].g_link[1].scan_lockup_link.u_cell/D
      worst hold     0.068 ns  u_registers.answer_data[19]$_DFF_PN0_/Q -> u_registers.answer_data[27]$_DFF_PN0_/SCD
    flat timing: PASS

    Whole design, shift, slow
      worst setup    6.662 ns  u_registers.core_rdata[2]$_SDFFCE_PN0P_/Q -> u_apb.prdata[2]$_DFFE_PN0P_/D
      worst hold     0.261 ns  u_pool.g_bank[2].bank_read_group[1]$_DFF_PN0_/Q -> u_pool.g_bank[2].bank_req_addr[0]$_DFF_P_/SCD
    flat timing: PASS

    Whole design, shift, fast
      worst setup    7.493 ns  u_registers.core_rdata[29]$_SDFFCE_PN0P_/Q -> u_apb.prdata[29]$_DFFE_PN0P_/D
      worst hold     0.068 ns  u_registers.answer_data[19]$_DFF_PN0_/Q -> u_registers.answer_data[27]$_DFF_PN0_/SCD
    flat timing: PASS

    Partition port budgets, worst slack inside the partition (ns), func, slow
      inputs arrive 4.500 ns and outputs leave 4.500 ns from the mean clock arrival, setup uncertainty 0.250 ns
      mean clock arrival: u_group0 2.950, u_group1 3.208, u_group2 3.107, u_group3 3.201
      port             side    u_group0  u_group1  u_group2  u_group3
      in_valid         input      2.638     2.618     2.654     2.612
      in_sop           input      2.982     3.118     2.913     3.082
      in_slot          input      2.463     2.718     2.610     2.685
      in_data          input      2.227     2.299     2.058     2.221
      mem_req_credit   input      2.602     2.586     2.549     2.509
      mem_rsp_valid    input      2.440     2.448     2.414     2.351
      mem_rsp_rdata    input      2.515     2.482     2.437     2.452
      cfg_valid        input      2.511     2.537     2.501     2.502
      cfg_write        input      2.537     2.465     2.368     2.360
      cfg_addr         input      2.345     2.305     2.401     2.392
      cfg_wdata        input      2.226     2.213     2.232     2.238
      frame_sync       input      2.794     2.799     2.898     2.825
      rst_n            input      0.221     0.255     0.233     0.269
      in_credit        output     3.153     2.924     3.105     2.643
      out_valid        output     2.592     2.726     2.414     2.805
      out_slot         output     2.927     2.808     2.721     2.654
      out_i            output     3.074     3.058     2.973     2.455
      out_q            output     2.992     2.931     2.898     2.601
      mem_req_valid    output     2.752     2.734     2.661     2.687
      mem_req_write    output     2.659     2.861     2.676     2.711
      mem_req_addr     output     2.880     2.904     2.883     2.911
      mem_req_mask     output     2.751     2.732     2.579     2.595
      mem_req_wdata    output     2.756     2.733     2.728     2.744
      cfg_rvalid       output     3.180     2.990     3.153     3.164
      cfg_rdata        output     2.710     2.658     2.767     2.840

What stays open
---------------

Nothing that sign-off or the own checks judge. The ECO stage still routes every wire of the top
again when it repairs anything, which took 71 minutes on twelve threads here; routing only the
touched nets stops the router on this top (release 1.0's record).

After the release
-----------------

Every func run of flat timing printed one ``Warning 101: flat_timing.tcl line 1, object 'NULL'
not found`` (release 1.0's as well). Its source was the trace from a clock gate to the registers
it clocks, which asked sta for the loads of an output pin with no net. The script now stops the
trace at such a pin (commit 5baadc1). Its func run at slow, again on release 1.1's sign-off
output, printed no warning and a report equal line for line to the release's; the other three
runs were not repeated.
