Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and
the plan. Each finding is a concrete case worked through the plan until it fails. Rows 1 to 12
come from the first review and rows 13 to 15 from a second review of the revised plan. Rows 16
and 17 were found by the top's routing on the first floorplan, not by a review, and are listed
here because they change the plan's track count. The first floorplan was then replaced, and the
changed plan was reviewed again: rows 18 to 20 are faults that the measured first floorplan
showed, and rows 21 to 25 come from that review. Row 26 was found while the second floorplan's
power grid was built. Rows 27 to 41 come from the review of the power recovery changes (the
top's clock tree built as planned, the partition's smaller tree buffers and the bank clock lead
of 0.35 to 0.65 ns), by reviewers who had only the requirements and the changed specification.
Rows 42 to 53 come from a review of the clock balance in the ECO stage, by a reviewer who had only
the requirements and the changed specification. Where those rows name flat timing or the clock
report in release 1.3, neither ran there, because three open nets of the top stopped them
(``runs/release_1_3.rst``), and both stand in ``signoff/pending``. Row 54 was found by the kit's
main deck on the top's filled GDS of commit 29a77ba, not by a review.
Rows 5, 6, 10, 11, 16 and 17 name the first floorplan's bank rows,
channels and central band, which the second floorplan replaces with bank columns, lanes and a
corridor (row 18). Each finding held for the plan as reviewed and is handled by the
specification as written (:doc:`specification`, :doc:`interface`). The last column names the
test, bench run, check or run record that covers each finding. Checks on the layout are those
of release 1.1 (``runs/release_1_1.rst``), which ran ``make signoff`` from a clean checkout and
``signoff run --release`` at both levels, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 35 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Credits leak. Channel 5 is disabled after a core reset while the sender holds four
       starting credits. The four beats it sends are dropped with no credit back, so after the
       enable the sender holds none and the slot sends null packets for ever. Every disable,
       and a core reset at full rate, loses credits the same way.
     - Serious
     - The top owns the credits. The sender starts with none after ``rst_n``, the top counts
       the credits outstanding per channel and tops an enabled channel up to four. Dropped
       beats still spend a credit and are counted.
     - ``review_credits``, ``reset_core``
   * - 2
     - A disable inside a packet tears the stream. Channel 3 is disabled at beat 20 of 47, the
       slot stops at byte 80 with its codeword open, and after the enable the next sync byte
       lands inside the old packet. With no ``ts_sop`` at the head the slot can insert null
       packets for ever without popping.
     - Serious
     - A slot whose FIFO runs dry inside a packet pads it to 188 bytes and closes the
       codeword. After an enable or an underrun it discards beats until one carries
       ``ts_sop``, and it keeps popping while it sends a null packet.
     - ``review_disable``
   * - 3
     - A remapped channel leaves its old slot live. Channel 5 moves from group 1 slot 2 to
       group 3 slot 0 while channel 9 takes group 1 slot 2. Leftover beats of channel 5 leave
       tagged as channel 9, credits follow the new map, two slots can run on one pool region,
       a slot can read words never written for its channel, and a settings write can land in a
       live slot.
     - Serious
     - Slot enables and a slot owner table. An enable needs an idle channel and an idle slot
       with no owner, and the slot clears its contexts and filled flags. Credits and tags use
       the owner table. Any other map change ends with ``PSLVERR``.
     - ``review_remap``
   * - 4
     - The outline misses 52%. A die of 2,560 x 1,600 um is 4.10 mm2, but four partitions of
       620,000 um2 and 1.75 mm2 of top need 4.23 mm2, so the top starts at 56%.
     - Serious
     - A die of about 2,600 x 1,625 um, fixed at RTL freeze from the measured areas.
     - ``scripts/check_floorplan.py``
   * - 5
     - North-south traffic is undercounted. The plan counted about 330 crossbar signals
       across rows 2 and 3. The ingress, egress, credits and configuration of groups 2 and 3
       add about 280, against 365 TopMetal1 tracks over the two bank columns.
     - Serious
     - A gap of 140 um between the bank columns, common buses with a valid per partition,
       merged configuration answers, and a row-by-row count against the tracks.
     - Global route of the top with no overflow on the second floorplan, in release 1.1. The
       first floorplan's routes never reached it (rows 16 to 18).
   * - 6
     - The return path contradicts itself. Edge 5 was one register per bank row and edge 6 a
       2:1 between two of four rows.
     - Minor
     - Edge 5 is one return register per partition in each bank channel, 4:1 over the
       channel's four banks. Edge 6 is a 2:1 between channels N and S.
     - ``tests/pool``
   * - 7
     - The throughput figure could not fail. The egress emits one sample per slot and frame
       whatever happens upstream.
     - Minor
     - Count only samples equal to the model's, over whole frames, and fail on any pad, null
       packet or dropped beat.
     - ``workload``
   * - 8
     - The ingress rate was rounded the wrong way. 6.952 x 188/204 MB/s is one beat per 71.8
       cycles, not 72, so a sender paced at 72 cycles starves the slot.
     - Minor
     - 71.8 cycles in the rate table.
     - ``workload`` (sender paced at 71.8)
   * - 9
     - Bank 7 was never used. Regions at 281c end at word 3,371.
     - Minor
     - Regions at 341c, ending at word 4,031.
     - ``tests/pool``, ``workload`` (channel 11 active)
   * - 10
     - The clock root was in two places.
     - Minor
     - One root in the central band between rows 2 and 3, fed through the channel between
       groups 0 and 2.
     - Sign-off's clocks check and ``make flat-timing`` in release 1.1, and the clock report
       of the hand-off package (``build/handoff/snowbell/clock/``), run on release 1.1's
       sign-off output (:doc:`specification`, section Clocks)
   * - 11
     - Identical partitions force the bank channels apart. With the pins at one height in
       every copy, channels N and S sit one partition pitch (about 830 um) apart.
     - Minor
     - The central band takes the space between rows 2 and 3.
     - ``scripts/check_floorplan.py`` (pin sides and heights)
   * - 12
     - SRAM hold was underestimated. The slow Liberty gives about 1.0 ns of address hold at a
       0.19 ns clock slew and 1.38 ns at its largest slew, and the fast Liberty 0.64 ns.
     - Minor
     - Budget 1.0 ns at the slow corner, launch the bank clock 0.5 ns early, cap the bank
       clock slew at 0.19 ns and place hold cells in the bank channels.
     - Sign-off's slack check at slow and fast in both modes, and ``make flat-timing`` at
       both corners, in release 1.1. The bank clock slew is read from the clock report of the
       hand-off package (:doc:`specification`, section Clocks).
   * - 13
     - Settings reach a slot another channel owns. Writing a disabled channel's settings went
       to the slot in its stale map entry, which another channel may own and be running in.
     - Serious
     - Settings are held per channel in the top and copied to the slot only at an accepted
       enable.
     - ``settings_isolation``
   * - 14
     - A disable inside a packet hangs or leaks. The top waited for a packet end that might
       never come, or forwarded the sender's remaining beats into the slot's next owner.
     - Serious
     - From the disable on the top drops the channel's beats, which still spend credits. The
       owner entry is cleared only after every forwarded beat has landed and the slot is idle.
     - ``disable_drop``
   * - 15
     - One late beat costs about eleven null packets. Leftover beats of a padded packet were
       discarded only at packet boundaries, about four per packet time, while the slot sent a
       null packet each time.
     - Minor
     - After an underrun the slot discards beats without ``ts_sop`` as they arrive, also
       while it sends padding or a null packet.
     - ``late_beat``
   * - 16
     - The track count across the bank rows took TopMetal1 at the platform's 2.28 um track pitch
       and found 365 tracks over the two bank columns. The technology LEF's pitch is 3.28 um
       (width plus spacing), so only 254 fit; the detailed route showed it as TopMetal1
       spacing markers that did not fall, and the global route then had 1,175 gcells over.
     - Serious
     - TopMetal1 tracks at 3.28 um; the top's TopMetal1 and the banks' Metal5 power made
       sparser; TopMetal1 over the partitions, between their straps, opened to the top.
     - ``runs/snowbell_tracks.rst``
   * - 17
     - The signal count across bank rows 2 and 3 (573, routing across the bank rows) assumed that
       each bank's port logic sits in its channel and each return path beside its partition. The
       flat top netlist lets the placer put that logic in and beside the gap between the bank
       columns: the global route put about 840 nets across each row, 89% of the gap's Metal2
       and 98% of its Metal4 tracks at row 2, beside the pin access of the cells there (39% of
       the gap's area at row 2, 51% at row 3).
     - Serious
     - Open on the first floorplan. Counting the cells' pin access raises the global route's
       overflow to 4,986 or more, and a gap closed to cells costs 2.3 ns of setup at the tree
       stage. The second floorplan removes the crossing (row 18).
     - ``runs/snowbell_tracks.rst``
   * - 18
     - The first floorplan can neither route nor reach 52%. Two unturned banks side by side take
       833 um of the pool column, so the column cannot be narrower than 989 um and the top stops
       at 48.2% (46.7% as placed). About 840 nets cross each bank row against about 990
       vertical tracks over the banks and through the gap, and the bounded route left 2,749
       markers and -3.1 ns of setup on its detours.
     - Serious
     - Banks turned and back to back in the middle of the column, pins facing a lane on each
       side, a corridor between the bank pairs and a north strip. Nothing crosses a bank column
       north to south. The column is 914.40 um, and the top stands at 52.55% by the outline
       script and 52.65% as placed.
     - Cut-line count in :doc:`specification`, global route of placement b (no overflow, 21%
       usage), ``scripts/check_floorplan.py`` with ``make check-floorplan-selftest-top``, the
       ``die_area_um2`` goal
   * - 19
     - The top's equivalence check leaves 32 partition scan pins uncompared. The chains between
       partitions are stitched after synthesis, and ``[[inserted]]`` can name only the top's
       own ports.
     - Minor
     - The links between partitions and their lockup latches are in the top's RTL, and only
       the top segment, last in each chain, is stitched by the flow (row 25).
     - Scan links in the RTL, the top's equiv and rtl checks (every partition pin compared)
       and ``make scan-shift`` on both final netlists, in release 1.1
   * - 20
     - Six partition mutants cannot be reached through the top, so the partition's mutant draw
       fails on the top bench alone.
     - Minor
     - A bench at the partition's own ports with a model of the pool, which is the partition's
       design bench, so that it also counts at a release; the top bench is its extra bench.
       Mutants that no input can reach stay listed with the computation that shows it.
     - ``runs/partition_bench.rst`` (27 of 30 and 19 of 20 by the partition's bench alone)
   * - 21
     - The column does not hold a strip, four banks and a centred corridor. 4 x 416.64 + 150 +
       150 um leaves 5.7 um of a 1,972 um core for every keep-out, and a centred corridor leaves
       a north strip of 78 um.
     - Serious
     - The south pair stands on the core's south edge. The corridor (200 um rounded up to whole
       rows) starts on it and spans the plain channels' level, and the strip takes the rest.
       The outline script and the floorplan script derive all three from the core height
       (corridor 203.28 um, strip 78.54 um). Ingress and egress go into the north ends of the
       lanes where the strip is too small.
     - ``flow/common/outline.py``, ``scripts/check_floorplan.py`` (corridor at least 150 um
       and spanning the channel, strip at least 50 um)
   * - 22
     - APB cannot reach the corridor from the north end of the west edge. Group 0 takes the
       west edge north of the channel, and the margins hold 23 and 36 tracks for 83 APB nets.
     - Serious
     - Every west pin (105: APB, ``clk``, ``rst_n`` and test) enters at the channel's mouth on
       Metal3 and Metal5, two pins per 0.42 um step. The channel holds no rows and no TopMetal1
       strap, so its tracks stay free.
     - ``scripts/check_floorplan.py`` (west pins at the mouth), cut count at the mouth (102
       nets on 160 tracks, placement b), global route of placement b with no overflow
   * - 23
     - Turned banks lose their power connection. Their Metal4 supply pins then run east to
       west, parallel to TopMetal2, so the TopMetal2 straps cannot reach them.
     - Minor
     - TopMetal1 straps of the top's grid run north to south over each bank column, with via
       stacks through Metal5 to the pins, and meet TopMetal2 above. Nothing crosses a column
       north to south, so they take no signal track.
     - Sign-off's grid, macros and ir checks in release 1.1 (worst drop 0.76% at the top)
   * - 24
     - Merging the south read data before it crosses loses a word. Group 2 reading bank 4 and
       group 3 reading bank 0 in one cycle both need their return across the column in that
       cycle.
     - Minor
     - Each partition keeps its own return register in each column, and its return landing
       register takes the one that holds data.
     - ``runs/pool_round_trip.rst`` (192 read pairs from opposite columns in one cycle, all
       seven cycles, and three broken pool copies that fail)
   * - 25
     - With the top segment last, ``scan_out`` is undriven in the RTL. Tied low there, the
       latch after group 3 drives nothing and synthesis removes it.
     - Minor
     - The RTL drives ``scan_out[k]`` from the latch after group 3, which is kept through
       synthesis, and ``[[inserted]]`` lists ``scan_out`` as rewired. The flow stitches the top
       segment between that latch and ``scan_out[k]`` and stops if the latch is not there.
     - Scan links in the RTL, ``flow/snowbell/scan.tcl`` (placement b), the top's equiv check
       in release 1.1
   * - 26
     - The plan's TopMetal1 straps over the 39 um strip at a bank's pin edge miss ``VDDARRAY!``.
       Only ``VDD!`` and ``VSS!`` lie in that strip, and the ``VDDARRAY!`` pins over the rest of
       the bank would stay unconnected.
     - Serious
     - The TopMetal1 straps run over the whole width of each bank column, 4 um wide, VDD and
       VSS alternating every 20 um, with a via stack wherever a strap crosses a pin of its net.
     - Sign-off's grid, macros and ir checks in release 1.1 (worst drop 0.76% at the top)
   * - 27
     - The trunk's repeaters at most 400 um apart would stand in the west plain channel, which
       has no rows and no supply. Legalised, three of four went to the channel's mouth, and the
       pin's net crossed the 1,130 um channel unbuffered anyway.
     - Serious
     - No buffer in the channel. The pin's net crosses it to the first trunk buffer at the
       mouth, as in release 1.2, and the specification gives that wire to the chip's clock
       driver. Repeaters stand only between the mouth and the root.
     - ``flow/snowbell/clock_tree.tcl``; sign-off's electrical check in run t1 (clock pins
       met at every corner)
   * - 28
     - The balance can only add delay, so a bank clock that starts less than 0.5 ns before its
       output registers, or a gate move that takes a stage off them, leaves its lead below
       0.35 ns with no remedy.
     - Minor
     - Each bank tap hangs from its branch's head, about 1 ns before the output registers, and
       the last step only adds delay to reach 0.5 ns. Bank-output gates are late by no more
       than the other gated groups, and the flow prints every lead. The clock report judges
       0.35 to 0.65 ns on the final layout.
     - The clock report on run t1's final layout: banks 0 and 5 at 0.198 and 0.289 ns, under
       0.35 ns, so the finding stands for them and the target is pending
       (``runs/power_recovery.rst``)
   * - 29
     - Read literally, the balance measures gated groups against a tap's own arrival, so every
       gate climbs to the root, and its leaf step also delays the partition and bank clock
       nets, which it cannot undo.
     - Minor
     - The target T and every comparison are register latencies, with the gates' delay
       inside them. Leaf nets are those at the top's rise-edge register clock pins only.
     - The specification's text, ``flow/snowbell/clock_balance.tcl`` (macros are left out of
       the latencies)
   * - 30
     - The request hop (stage 1 to 2, 0.394 ns of slack with ideal clocks) joins a landing
       FIFO in one half lane to a request register in the other. The two clock paths part at
       the root, so the derate on about 1 ns of uncommon path and the allowed skew of 0.30 ns
       can take all of it.
     - Serious
     - No change to the tree. Run t1 read 0.22 ns of skew at the tree stage and 0.39 ns on its
       global route. Flat timing reports every pool stage of all 32 pairs with propagated clocks
       and the derate, and a miss would be met by clocking the bank request registers late.
     - ``make flat-timing`` on run t1: stage 1-2 met for all 32 pairs, least +0.348 ns at the
       slow corner (group 2, bank 4)
   * - 31
     - The top's mean latency rises to about 3.8 ns at the slow corner, with no ceiling, which
       could squeeze the egress and ingress port paths.
     - Minor
     - None needed. Every port budget is set against the mean clock arrival at the level's own
       registers (``at_mean_arrival``), so it moves with the tree.
     - Sign-off's clocks and slack checks at the top
   * - 32
     - The SRAM input hold at the fast corner needs 0.13 to 0.28 ns, not 0.1 to 0.25 ns, and the
       request registers, not the output registers, launch the address, so the slow corner need
       not set the hold fix.
     - Minor
     - Figures corrected. The hold cells are sized by the flow's repair at both corners to each
       bank as built, and the claim that the slow corner sets the fix is dropped.
     - ``make flat-timing`` on run t1: stage 2-3 hold met for all 32 pairs, least +0.059 ns at
       the fast corner
   * - 33
     - The clock slew is read only at the bank pins at the slow corner, while the requirements
       ask for every clock pin at every corner and mode when the SDC limits clock slew.
     - Minor
     - None. No SDC of either level sets ``set_max_transition -clock_path``, so that clause does
       not apply. Sign-off's electrical check holds every pin to Liberty's limits at every
       corner, its clocks check holds every clock pin to 150 ps at typical, and the clock report
       holds the bank pins to 0.19 ns at slow.
     - Sign-off's electrical and clocks checks, ``make clock-report``
   * - 34
     - The copied clock gates have no counterpart in the RTL, and an equivalence check that
       matches gate instances would fail on them.
     - Minor
     - None. Sign-off's equivalence and RTL checks prove clock gates as enables and accept
       cloned cells, and the copy has the gate's own enable and test-mode nets.
     - Sign-off's equiv and rtl checks on run t1's final netlist, with both copies (passed)
   * - 35
     - The text had the lockup latch closing 0.4 ns after ``scan_out`` changes, which the new
       tree, with the copies within 0.10 ns of the top, no longer gives.
     - Minor
     - The text now gives only why the delay cell is there. The latches' shift timing is
       sign-off's slack check in ``shift`` at both corners.
     - Sign-off's slack check in both modes at every corner on run t1 (passed)
   * - 36
     - The 8.0 ns bound on the ``clk`` and ``pclk`` crossings would count the trees' latency,
       about 2.8 ns apart.
     - Minor
     - None. The SDC gives the bound with ``-ignore_clock_latency``, and the text now says so.
     - ``constraints/snowbell/snowbell.sdc``
   * - 37
     - The IR paragraph took 60 mW for the whole block, against 143 mW measured for the four
       partitions alone.
     - Minor
     - The paragraph uses release 1.2's measured 176.6 mW and its IR figures.
     - Sign-off's ir check
   * - 38
     - In ``shift`` a lockup latch launches on the falling edge, so the path into the next
       partition's ``scan_in`` ends about 21.6 ns into a 40 ns cycle, past the 10 ns input
       budget.
     - Minor
     - None. The budget is exceeded on paper, but the top times the latch against the
       partition view's own setup arc at ``scan_in``, and the partition has 18 ns left.
     - Sign-off's slack check at the top in ``shift`` (release 1.2 met it)
   * - 39
     - The clock targets are judged only in the hand-off package, and a copy's mean read from
       the view's earliest and latest register would be off by half the partition's spread.
     - Minor
     - None. ``make clock-report`` is a step of ``make signoff`` and fails it on any miss. It
       reads each copy's register latencies in the flat design from sign-off's extraction of
       both levels, not from the view.
     - ``make clock-report`` and its selftest
   * - 40
     - The partition's timing views are written from the flow's own extraction, which gives its
       tree about a quarter less delay at the slow corner than sign-off's, so the top's timing
       sees the partition's clock arcs short by up to about 0.4 ns.
     - Serious
     - Each corner's view of both levels is written from sign-off's netlist and that corner's
       parasitics, one corner a session. On the partition of the flow of commit 205fdd0 the views so written give
       clock-to-output arcs 0.553 to 1.283 ns longer at slow and 0.192 to 0.440 ns longer at
       fast than views from the kit's nominal extraction. The clock balance reads the insertion
       delay from the same extraction, and flat timing times the boundary on both levels'
       sign-off parasitics.
     - ``scripts/view_arcs.py`` on the partition views of release 1.4's build
       (``runs/release_1_4.rst``), which release 1.5's top was routed and repaired against
       (``runs/release_1_5.rst``), and release 1.6's top, which passed sign-off with each
       corner's views of both levels written from sign-off's parasitics
       (``runs/release_1_6.rst``)
   * - 41
     - The port budgets add up to the period exactly (4.5 + 3.945 + 0.25 ns), so the copy offset
       of up to 0.10 ns has no place in either share.
     - Minor
     - None in the budgets. Flat timing times the port paths of all four copies with the
       offsets as built.
     - ``make flat-timing`` port table on run t1: all four copies met, least +0.340 ns
       (``rst_n``, group 3)
   * - 42
     - The ECO-stage balance moves leaves, bank pins and partition pins after the route stage's hold
       repair, so hold cells sized to the old tree can come up short, for example on the short path
       from a return landing register into a partition copy that moves about 0.13 ns later.
     - Serious
     - The stage's own repair runs after the balance wherever the extracted hold is under 0.02 ns at
       either corner, and the copy's move is inside the partition's timing view that the top times
       against. Sign-off's slack check times hold in both modes at both corners on the final layout,
       and flat timing times every boundary path of the four copies.
     - Run t1's final database timed with the balance applied (hold at fast +0.059 ns before and
       after), sign-off's slack check and ``make flat-timing`` in release 1.3
   * - 43
     - The stage routes the whole top again, so the corrections computed on the old clock wires may
       not hold on the new ones.
     - Serious
     - Stated in the specification. The new route follows the kept guides, and the step prints its
       figures before any change so that each run's drift can be read against the clock report.
     - The stage's own measurement on release 1.3's output against its foretold figures
       (``runs/release_1_3.rst``: skew 0.244 foretold, 0.283 ns after the route); the clock report
       did not run on that layout
   * - 44
     - The balance has no routed result, only a dry run, and legalising new cells in a routed design
       met DRT-9419 before.
     - Serious
     - DRT-9419 came from detailed placement inside an incremental global route with the route
       stage's antenna diodes in place. The ECO stage legalises only its new and resized cells with
       every other cell locked. A miss after the route stands in ``signoff/pending`` with its
       figure.
     - A run of the stage on run t1's routed database up to its route (45 cells legalised, largest
       move 24.8 um), and release 1.3's full ECO stage, which legalised and routed without a stop
       but left three of the balance's new nets open for want of guides (``runs/release_1_3.rst``).
       Those nets are now marked and given guides, not yet in a release
   * - 45
     - Moving launch and capture leaves can take setup from the request hop, and raising the top's
       mean moves the egress launch against its output budget.
     - Serious
     - The stage's repair runs where the extracted setup is under its margin after the change. The
       port budgets are set against the mean clock arrival that the SDC reads on the final layout,
       so a higher mean moves the budget with it.
     - Run t1's final database timed with the balance applied (setup at slow +0.330 ns before and
       after), sign-off's slack check and ``make flat-timing`` pool and port tables in release 1.3
   * - 46
     - The bank lead is judged only at the slow corner, and the SRAM input hold at fast rests on an
       estimated fast-corner lead.
     - Serious
     - None in the step. The SRAM's input hold is a timing check of the bank's own timing view,
       which sign-off's hold check reads at the fast corner on the final layout, and the clock
       report prints every bank's lead at fast too.
     - Sign-off's slack check at fast, ``make clock-report`` fast runs in release 1.3
   * - 47
     - The branch-buffer resize in step 8 is undefined and can overshoot or slow the partition pin's
       edge.
     - Minor
     - The specification names the buffer (``clock_partition_0`` to ``3``) and the size, and the
       resize is kept only if its timed change brings the copy nearer its target. Sign-off's slew
       check covers the pin at every corner.
     - Sign-off's electrical check in release 1.3
   * - 48
     - The sign of the copy offset and the view in which step 8 measures it are not stated.
     - Minor
     - The specification defines the offset as the copy's mean less the top's mean and says that
       step 8 uses the insertion delay from ``make chan_group-latency`` and leaves the 0.025 ns view
       difference in.
     - Text
   * - 49
     - Moving the partition pins changes shift-mode hold at the boundary lockup latches, and the
       stage looks only at functional mode.
     - Serious
     - The stage's repair reads the flow's constraints, which leave scan enable free, so shift paths
       are timed there too. Sign-off's slack check covers ``shift`` at both corners.
     - Sign-off's slack check in ``shift`` in release 1.3, ``make scan-shift``
   * - 50
     - Step 6 leaves open which quantities are the leaf's and which the top's, and how many cells
       come out.
     - Minor
     - Step 6 rewritten with every quantity named and the stopping rules for removal and addition.
     - Text
   * - 51
     - The default of ``CLOCK_ECO_BALANCE`` and whether the stage is an ECO in the requirements'
       sense are not stated.
     - Minor
     - The specification states that the Makefile sets it to 1, so ``make signoff`` runs it, and
       that it is a post-route step of the flow, not an ECO of a frozen design.
     - Text
   * - 52
     - A late leaf without a chain in front of its driver cannot be pulled in, and the text does not
       say how many leaves are skipped.
     - Minor
     - The log names the five earliest and five latest leaves after the step and marks those left
       alone. The run record gives the top's mean before and after.
     - The ECO stage's log in release 1.3 (``runs/release_1_3.rst``)
   * - 53
     - The section says that delay is only ever added, which the ECO step contradicts, and the
       agreement with the clock report rests on one run.
     - Minor
     - The sentence is limited to the tree stage. The step prints its figures before any change in
       every run.
     - The ECO stage's log against ``make clock-report`` in release 1.3
   * - 54
     - The partition's abstract obstructs Metal1 to Metal4 only over the extent of its shapes, so
       the top routes wires through the partition's west, south and north margins, where the
       partition's fill, drawn in its own run, lies within 0.42 um of them (M4Fil.c) or under
       them.
     - Serious
     - The partition's metal fill stays inside its core, 0.42 um or more from its edges
       (``scripts/fill.py --within``), and the top keeps its own fill off the partition's outline
       on the layers that the partition fills, so the margins carry no fill (:doc:`specification`,
       Outline). ``make block-fill-clearance`` measures the top's own metal against the partitions'
       fill inside their outlines.
     - ``runs/fill_margins.rst``
