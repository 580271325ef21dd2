Cancan-CRE design review
========================

The plan was reviewed before design work started, against the requirements
alone. Each fault below was shown with a concrete failing case, and the plan
now carries the fix. A high fault gives wrong results, lost data or deadlock, a
medium fault misses a target or cannot be built, and a low fault puts the ECO
at risk.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Four children send 1-beat FP32 contributions to one key in cycles 0 to
       3. A beat one cycle behind another on the same row waited a cycle, so
       the result left 10 cycles after the last arrival and a stream reached
       only 4 FP32 values per cycle.
     - high
     - X2 adds in one cycle, and its operand mux takes the result register,
       the write register and the previous-write register for a beat one, two
       and three cycles behind. The two-stage adder fallback misses the
       9-cycle bound, so the loop must close.
     - ``+test=hazards``, ``+test=latency``, X2 loop slack at trial placement
   * - DR-2
     - An 8-beat BF16 contribution carries 128 values in 16 rows, and a slot
       has 8, so beats 4 to 7 wrote into the next slot or wrapped from slot 63
       to slot 0. A later contribution with another ``len`` or ``dtype`` on the
       same key added into rows left by an earlier one.
     - high
     - BF16 contributions are limited to 4 beats. The slot keeps ``dtype``,
       ``redop`` and ``len``, and a contribution that differs is refused with
       ERROR and dropped.
     - ``+test=errors``, checking that no other slot changes
   * - DR-3
     - Slot 2 completes while the crossbar withholds credits, and its result
       fills the release FIFO. The host's RD contribution H is forwarded and
       completes slot 3. When credits return, the merge starts H's copy, H's
       result cannot enter the full FIFO, H's later beats stop and the merge
       waits for ever.
     - high
     - A contribution that completes its slot leaves CC only with release
       room reserved for its whole result. Write-back never stalls, and the
       merge starts a release only after its contribution has left CC.
     - ``+test=hazards`` with egress credits withheld, checking that all
       traffic drains
   * - DR-4
     - Rank 4 of 8 expects 3 contributions. Child 5's result meets 64 busy
       slots and is refused with FULL after child 5's switch has freed its
       partial sum. The slot stays at 2 of 3, and FREE of the communicator was
       refused with BUSY while the slot lived.
     - high
     - FULL fails the reduction instance. ABORT of (``ctx``, ``tag``) frees
       its slots, FREE releases all live slots of its ``ctx``, and only a
       WRITE to a valid entry is refused with BUSY.
     - ``+test=errors``, filling all 64 slots, recovering with ABORT and FREE
       and reusing the slots
   * - DR-5
     - Flit A in cycle 0, none in cycle 1, flit B in cycle 2. Stage 2 loaded
       on ``pt_in_valid``, so a stale flit left with valid set and A was lost.
     - medium
     - Stage 2 loads on stage 1's registered valid.
     - ``+test=passthrough`` with random gaps, each flit checked two cycles
       later
   * - DR-6
     - T0 and T1 side by side with both pin edges east in 35 um. T0's 267-pin
       edge faced T1's back across 1.56 um, with rows kept 2 um from macros,
       leaving no room for pin escape or hold buffers.
     - medium
     - T0 and T1 back to back, T0's pins west and T1's east. No pin edge
       faces a macro closer than 8 um.
     - floorplan check (macro spacing and orientation), global-route overflow
       at trial placement
   * - DR-7
     - 545 bus wires and 274 lane-to-macro wires crossed a 25.75 um slice
       with about 820 usable vertical tracks.
     - medium
     - Bus pins are spread over 98 um on each edge and ``wmask_in`` is tied
       high. Columns 1 and 2 go back to back under the bus if overflow
       remains.
     - placement congestion map, with the picture committed
   * - DR-8
     - About 7,600 flops in the ingress buffer, release FIFO and slot table
       each needed a hold mux, and 1,800 port buffers and 3,000 to 8,000 macro
       hold buffers came on top, giving 61,000 to 63,000 instances.
     - medium
     - One clock gate per stored entry, ``wmask_in`` tied high, macro clocks
       on the register tree and 5 um in front of each macro pin edge for hold
       buffers. ``LANES`` is set from the synthesized count.
     - instance counts after synthesis and after the clock tree in the run
       table, floorplan check (utilization)
   * - DR-9
     - At 4 lanes a BF16 beat spans four rows, and the result missed the
       9-cycle bound.
     - medium
     - ``LANES`` stays 8. Counted as in the interface specification, a 4-lane
       BF16 result takes 11 cycles, or 10 with the merge register skipped, so
       a move to 4 lanes reopens this fault.
     - ``+test=latency``, printing the result latency for FP32, INT32 and BF16
   * - DR-10
     - A 1-beat BT_DOWN packet leaves as a header beat and a route beat, so a
       stream of them moves one packet every two cycles.
     - medium
     - None. The egress link must match the ingress link, so the 16 peer IDs
       travel in-band. The block still moves one beat and makes one lookup
       per cycle, and the lookup-rate run uses unicast packets.
     - ``+test=collectives``, checking route beats and egress length
   * - DR-11
     - A placement blockage alone left the ECO corridor's horizontal tracks
       to the base router, and the moved ``pt_out`` nets need about 545 of
       them.
     - low
     - Routing blockages on M4 and M6 hold about 600 corridor tracks in the
       base run, and the ECO script removes them.
     - ECO run, with zero overflow and no DRC marker

Faults found in later reviews are added below the table under the next free
ID.

Faults found by the bench and by the second review
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - An own host's 8-beat RD contribution is forwarded and completes its
       slot. The merge starts its release packet after four result beats. The
       later beats wait in CC behind the contribution's forwarded copy, which
       the merge cannot take while it owns the release packet, and the block
       stops with 16 egress credits in hand.
     - high
     - While such a contribution is in CC, the merge starts a release packet
       only when the whole packet is in the release FIFO. Every other release
       still starts at its first beat.
     - ``+test=hazards`` and both ``+test=random`` runs
   * - DR-13
     - A stream of completing 8-beat contributions waits at CC until the
       8-beat release FIFO has drained completely, and the sustained run
       measured 0.973 ingress beats per cycle against 0.98.
     - medium
     - The release FIFO holds 16 beats. The sustained run now measures
       1.000.
     - ``+test=workload``

   * - DR-14
     - Own host's 8-beat RD contribution, forwarded and completing, with idle
       cycles on the link inside it and egress credits returned one at a
       time. CC empties in the gap, the hold on its release lapses, the merge
       starts the release, and the block stops as in DR-12.
     - high
     - The hold lasts from the header's entry to CC until the last beat
       leaves CC.
     - ``+test=hazards``, gaps of 1 to 8 cycles before beats 1 to 6
   * - DR-15
     - Three 1-beat contributions to one key back to back where the second
       completes, and a contribution followed at once by FREE or ABORT of its
       key. The slot change made at CC could miss the match of the packet
       behind it.
     - high
     - None needed. The match is taken as the beat moves into LK against the
       slot state of that edge, corrected by the key being written there. The
       cases pass.
     - ``+test=hazards``, spacings 1 to 4, FP32, INT32 and BF16, FREE and ABORT
   * - DR-16
     - Own host's 4-beat BF16 RD or RH contribution, forwarded and completing,
       sent at the link rate. CC holds each BF16 beat two cycles, so the
       forwarded copy owns the merge until its last beat, and the first
       result beat leaves 10 cycles after the last beat arrives (bound 9).
     - medium
     - BF16 beats pass CC at the beat rate, and the lanes take them from a
       two-entry lane queue in the slot table, one half per cycle. A
       contribution that finds the queue busy waits in CC and sends its
       forwarded copy meanwhile. The first result beat now leaves 9 cycles
       after the last beat (8 for 3 beats), with 2 of them spent behind the
       partner's contribution in the queue.
     - ``+test=latency``, note lines (9 cycles)
   * - DR-17
     - Own host's BF16 contribution that is forwarded. Its copy left CC with
       the beat's second cycle and reached the egress in cycle 7 (bound 6).
     - medium
     - The copy leaves in the beat's first cycle in CC, when the beat itself
       could leave.
     - ``+test=latency``, note lines (6 cycles)
   * - DR-18
     - A WRITE cut by reset between its beats left new peers with the old
       meta word, an entry that matches neither WRITE.
     - medium
     - The interface specification states that such an entry is undefined
       until it is written again.
     - ``+test=reset``, WRITE cut 0 to 6 cycles after beat 0, then a full
       WRITE, VALIDATE and lookups
   * - DR-19
     - A reset of the block alone returns 8 ingress credits to a sender that
       still holds some, and forgets the crossbar's outstanding credits.
     - medium
     - The interface specification requires both link partners to be reset
       with the block, as the plan already did.
     - ``+test=reset``
   * - DR-20
     - The outline was sized before the release FIFO grew to 16 beats.
     - low
     - The core is sized from each synthesis until RTL freeze, when the
       outline is fixed from the frozen RTL's synthesis.
     - floorplan check, starting utilization
   * - DR-21
     - "No contention on either link" did not exclude contention at the merge
       from another packet in the block.
     - low
     - The latency bounds are stated with the measured packet alone in the
       block.
     - ``+test=latency``
   * - DR-22
     - A slot row holds one contribution and expects three. The next two
       arrive back to back, and the second, which completes the slot, waits
       in CC for release room while the first is written back. Read only as
       it entered CC, the held beat would take the word from before that
       write once the first result had left the forwarding registers, and
       the release would lose it.
     - high
     - None needed. A beat held in CC reads its row again every cycle, so
       the forwarding distances count from the cycle it leaves. No run
       covered it before: an RTL copy without the repeated read passed all
       11 runs.
     - ``+test=hazards``, FP32 and BF16, 1 to 3 cycles behind, held up to 19
       cycles. The copy without the repeated read fails there.
   * - DR-23
     - The partner's 8-beat RD contribution is in its slot. The own host's
       8-beat contribution, forwarded and completing, enters with the egress
       counter at zero just after a forward packet, so its first copies fill
       RW and its later beats wait in CC. A credit returns, the merge turns to
       the release stream, and a release started on the first result beats
       would wait for beats that sit behind the copy.
     - high
     - None needed. This is the deadlock of DR-12 and DR-14, and while such a
       contribution is in CC a release starts only when it is whole. Other
       releases still start at their first beat, because their later beats
       never wait for the egress.
     - ``+test=hazards``, FP32, INT32 and BF16, credits returning at each
       beat, one every 1, 2 or 4 cycles. A copy without the hold deadlocks
       there.
   * - DR-24
     - The fallback for the one-cycle X2 loop, a two-stage adder with 1-beat
       contributions alternating between two rows and a combining pass at
       release, adds a second dependent two-stage add. On the release path
       as built a 1-beat FP32 result would leave in cycle 11 and a BF16
       result in cycle 12 (bound 9).
     - medium
     - The fallback is dropped. Skipping the merge register when the merge is
       idle and writing the combined sum straight into the release FIFO
       would bring FP32 to 9, but BF16 would stay at 10, as would FP32 at 4
       lanes. The one-cycle loop must close, and ``LANES`` stays 8.
     - X2 loop slack in every placement and route run, ``+test=latency``
       (result latency per type)

Faults found on the links, at reset and at tag reuse
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - Ranks 0 and 1 sit on two blocks. Rank 0's host sends an RD packet with
       ``combine`` 0, and its block forwards it to rank 1. If rank 1's block
       applied "RD step s sends to peer s" again, the packet would go back
       to rank 0 and bounce between the blocks without reaching a host.
     - high
     - None needed. The interface specification sends an RD or RH packet
       without ``combine`` to the partner only from the own host and
       delivers every other one to the host, and the RTL does so. A sentence
       now says that such a packet crosses the link once.
     - ``+test=collectives``, two endpoints with rank 0 modelled beside the
       block (fails when the rewrite ignores ``src``)
   * - DR-27
     - The crossbar port leaves reset 3 cycles before the block and returns
       its 8 credits right away. The block's counter is still in reset, loses 3
       of them, and the egress ran at 320 beats in 413 cycles until the next
       reset. A sender that leaves reset 3 cycles after the block lost 3
       ``in_credit`` pulses the same way, and the bench stopped.
     - high
     - The neighbours must leave reset within 8 cycles of the block, and
       every receiver waits 16 cycles after its own reset before its initial
       credits. The block's ``in_credit`` pulses now start in the 17th cycle
       after reset, which delays only the first beat after a reset.
     - ``+test=reset``, sender and crossbar models released up to 8 cycles
       before and after the block, then 1.000 beats per cycle with 8
       crossbar entries and no credit to spare
   * - DR-28
     - A node expects three contributions on tag 5. Child B is refused with
       FULL, software aborts the tag, and child A's old contribution arrives
       after the ABORT and opens a slot. When the tag is reused the host's and
       B's new contributions complete that slot, the result holds A's old
       data without an error, and A's new contribution opens the next orphan
       slot.
     - high
     - The interface specification allows reuse of an aborted tag only after
       every member has stopped sending, the old contributions have arrived,
       and a second ABORT of the tag has been sent to every node. The block
       keeps no record of aborted tags, so the rule is on software.
     - ``+test=errors``, late contribution cleared by the second ABORT and
       the reused tag checked against the new contributions alone

Faults found by the first full route
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - The floorplan gives the egress merge a 12 um strip at the east edge for
       4,500 cells. The built egress unit has 19,094 cells (3,400 um2, most of
       it the 16-entry release FIFO), and global placement put it in the
       middle of the slices. Each lane then settled as one block where density
       left room, 10 to 110 um from its macro column, and nets between a
       lane's halves on two sides of a column were routed around the column's
       end. Setup on the lanes' X2 loop and the accumulator read address lost
       about 100 ps from placement to global routing.
     - medium
     - Open. Slice regions diverge in this placer's global placement, and
       moving the slices west left the lanes where they were. The floorplan's
       next revision places the lanes into their slices by script and keeps
       them there through legalization, with room for the egress unit.
     - module map and setup at global route in every route run

Review of the lane queue
------------------------

The lane queue that closes DR-16 changes the architecture after RTL freeze, so
it was read against the requirements and the plan by a reviewer with no part
in it. Back-to-back 4-beat BF16 contributions, BF16 followed by FP32 or INT32,
credits withheld or paced, FREE and ABORT behind queued beats, a completing
slot reused while its beats were queued, and reset 2 to 13 cycles into a
queued contribution all gave correct results, copies and credits in the bench,
with 60 random runs weighted to BF16 on top. Placed timing, scan shift on a
netlist and gate-level simulation were left to the closure run.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The queue entry was loaded from a struct assignment pattern, which
       Icarus Verilog does not parse. The four-state reset simulation stopped
       at compilation, and its check on a netlist without reset had nothing
       to fail.
     - medium
     - The entry is loaded from a concatenation in field order.
     - ``tools/reset_sim.py``, 14 passed
   * - DR-31
     - The queue adds about 480 um2 of cells, and the die, sized from the
       synthesized area, grew to 238.032 x 198.720 um against the outline
       fixed at RTL freeze.
     - medium
     - ``flow/floorplan_size.py`` keeps the frozen 235.440 x 196.560 um die.
       The core starts at 48.7%, inside the plan's 48% within one point.
     - floorplan check, starting utilization
   * - DR-32
     - The README still gave the freeze commit, cell count and starting
       utilization of the RTL before the queue, and credited the 9-cycle
       result to the bench on that RTL, which measured 10.
     - low
     - The README names the closure run's RTL and figures.
     - README targets table

Sign-off of the closure route
-----------------------------

The first full sign-off of the closure route (run record Closure route) found
three faults of the flow, not of the RTL or the plan. Each is listed with the
run that showed it fixed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - The repair stage wrote its database from the session in which it had
       extracted parasitics. Extraction reorders every wire, and the router's
       146,973 M2 patches were lost: 32,737 V1 without their M2 end-cap
       (V1.M2.EN.2) and corner-spacing markers beside them in the deck's
       windows, classes that stock blocks lack.
     - high
     - The stage writes a list of flavour swaps; ``flow/repair_apply.tcl``
       applies it to the routed database with only the database loaded.
     - sign-off drc on the second final database: no marker outside the
       stock classes
   * - DR-34
     - The reordered wires ended in short stubs with an extension of 0, which
       KLayout draws 3 to 6 nm shorter than OpenDB: 17 wires of the database
       missing from the GDS.
     - medium
     - ``tools/def_stubs.py`` drops covered stubs from the DEF before it is
       streamed (none are left once the patches are kept).
     - sign-off lvs (gds/wires) passes; ``make ci`` runs the script on a
       small DEF it must change
   * - DR-35
     - The repair stage timed the port budgets against the reference pin that
       the flow's SDC had fixed at the tree stage. Sign-off chooses it again on
       the routed tree, and found ``in_data[3]`` 2.7 ps short of hold at FF,
       which the repair had seen with more than its margin.
     - medium
     - The stage reads constraints/func.sdc after the extracted parasitics, as
       sign-off does; it then saw -2.5 ps and swapped the input buffer.
     - sign-off slack: that endpoint met
   * - DR-36
     - The change order's detailed route left 165 of its 2,030 nets without
       wires: the incremental global route had given those new two- and
       three-pin nets no guides, and the router skips a net without guides
       without a message. The same session, read from DEF, had no routing
       layers set, and the router drew eight minimum-cut markers on the pad
       layer.
     - medium
     - ``flow/eco_export.tcl`` guides such a net over its pins' box on M1 to
       M7; ``flow/eco_route.tcl`` sets the block's routing layers and stops
       if a net to route has no guides. Violations against held metal are
       left to a further pass in a session of its own, which releases the
       nets named in them.
     - the change order's route: 0 unguided nets, no wire above M7, 5
       violations after the first pass and none after the second
       (runs/eco_routed_base.rst)
   * - DR-37
     - The routed database read from DEF has lost the module hierarchy, and
       the flow's final report could not find the instances of its own
       extracted parasitics (STA-1648 on 6_final.spef), so timing would have
       run on unannotated nets.
     - high
     - The route writes its result as DEF; ``flow/eco_splice.tcl`` carries
       the routed nets' wiring (``tools/def_nets.py``) back into the placed
       database with read_def -floorplan_initialize, and fill is placed
       there.
     - the splice's count of nets without wires (0); sign-off parasitics;
       ``make ci`` runs tools/def_nets.py on a small DEF
   * - DR-38
     - The base's last-fix stage moved u_passthrough/first_valid's clock pin
       51 ps earlier for port skew, which left u_ingress/port_data[153] 1.1
       ps short of hold at FF. Sizing a clock leaf's buffer up, once routed
       again, raised the lane-4 leaf's clock-pin slew from 71.6 to 86.9 ps at
       TT and cost lane 4's X2 loop 1.07 ps of setup at SS.
     - medium
     - Hold is repaired after every clock edit. Leaf buffers are not sized;
       a clock leaf's outlying pins move to a nearer leaf of the same gated
       clock, and the lane-4 leaf stays open.
     - runs/fix_stage.rst; sign-off slack and clocks on the fixed base
   * - DR-39
     - The fixed base's sign-off found 2 M3 corner-spacing and 4 M4
       end-of-line markers between three clock leaves that the fix stage had
       routed again and nets that it held, and the change order's found 184
       spacing markers, one short (net32454 to results[68]) and 43 deck
       markers where its 2,017 routed nets meet held ones. The router, with
       every other net held as special wiring, had reported no violation: it
       does not check a regular net's end-of-line and corner spacing against
       special wires, and it missed one short.
     - high
     - After each held-net route and its splice, the router's checker runs
       on the spliced database, where every net is regular again
       (flow/route_check.tcl). The nets named in its markers, routed and held
       alike, are released and routed again among the rest, in up to two
       rounds; the second round's check only reports. A check of the whole
       die outgrew the machine's memory, so each routed net gets a box around
       its pins and guides, widened by 3 um and checked in tiles of at most a
       tenth of the die, and only markers that name a routed net release
       nets; the checker also reports markers among untouched nets that
       sign-off does not. On the rebuilt base's fix stage the first round
       released 3 corner-spacing markers between routed and held nets, the
       second found none on the routed nets, and sign-off found no routing
       marker (out rebuild). On the change order the rounds did not
       converge: 319 markers on routed nets, then 249, and sign-off found 216
       routing markers, 53 deck markers and one short (out eco3). The change
       order is now routed with every net regular (flow/eco_plain.tcl): the
       placed database, read from DEF, is routed again as a whole from its
       guides, and the nets whose routing changed are spliced back
       (tools/def_routed_diff.py). The router ended with no marker, and
       sign-off passed routing, drc and lvs (out eco4, DR-41).
     - sign-off routing, drc and lvs (out fix3, eco, rebuild, eco3 and
       eco4); runs/rebuild.rst, runs/third_rebuild.rst, runs/release.rst
   * - DR-40
     - The corridor's M4 and M6 obstructions reached down to the south edge,
       where the base's ``pt_out`` pins lie under the band. The router drew
       those pins' accesses through them (210 shorts that stalled the closure
       route's detailed routing), and the fix stage's 4 um strip left 3 more
       at 4.6 to 5.6 um.
     - high
     - The floorplan's obstructions start 8 um above the south edge
       (ECO_CORRIDOR_STRIP), and the band counts its 600 free tracks from
       there, up to 25.75 um, under the placement blockages' top at 26.08 um;
       the corridor script stops if the band ends above it. Blockages raised to
       30 um left 9 ``pt_out`` port buffers more than the legalizer's 100 rows
       from a free site, so the plan's 25 um stays.
     - the full rebuild's detailed route (runs/rebuild.rst); the corridor
       check (550 of 600 tracks clear)
   * - DR-41
     - The change order's incremental route with every net regular stopped
       in its third iteration with DRT-1231 (a pin without access point),
       twice, each time on a flop pin of a net that the change order did not
       touch: u_egress/g_status[0].entry[54] D, then, with that net
       released, u_ingress/g_entry[4].data[21] SI. In the router's source
       the message means that the net's wire reaches the pin inside a
       repairing worker's box while none of the pin's access points from
       this session's pin access lies there; this was read, not traced on
       these two pins. Each attempt takes 40 to 45 minutes to reach that
       iteration.
     - high
     - Fixed. Every signal wire is removed and the whole block is routed
       again from the change order's guides, so that no kept wire meets a
       pin. Two nets that the base's fix stage added after its global route
       had no guides and are guided over the box of their pins. The router
       took 68 minutes on 14 threads (peak 47.7 GB) and ended with no marker
       after its fifth iteration. Of the DEF's 131,430 nets, 72,701 came out
       with the routing that they had, 56,354 with new routing, and 2,375
       were the change order's. The cost is timing: worst setup at SS fell from
       +5.46 ps on the base to +0.07 ps, on the lane X2 loop. Sign-off passed
       (out eco4).
     - runs/make_signoff.rst (attempts 1 and 2 of the incremental route);
       runs/release.rst (the whole route and out eco4)
   * - DR-42
     - The change order's whole-block route (DR-41) took setup at SS from
       +5.46 ps on the base to +0.071 ps, at
       ``g_lane[2].u_lane/result[23]`` on the lane X2 loop. The change order
       had no repair after its route, so a route a few picoseconds worse
       would have missed the clock with nothing left to mend it.
     - low
     - A flavour repair stage follows the change order's route
       (flow/eco_repair.tcl, ``make eco``): the base's repair, on the
       extracted spliced database with the change order's budgets, swapping
       logic cells one threshold-voltage flavour faster for setup under 3 ps
       or slower for hold under 5 ps. Registers, clock gates and the clock
       network keep their cells, as the change order's limits want, and no
       wire moves. On release 1.0's change order it swapped one cell
       (``g_lane[2].u_lane/_10725_``, AO211x2 LVT to SLVT) and took setup at
       SS to +4.31 ps.
     - runs/eco_repair.rst
   * - DR-43
     - Synthesis merges each lane's ``x1_exponent_next[0]`` with the equal
       ``x1_exponent_prior[0]``. The rtl check then passes only if its proof
       covers the registers behind the merged one: with them listed under
       ``[[retimed]]`` a run that left them to the random cycles gave ERROR,
       since random port stimulus never opens a lane's clock gate, and
       without the entry earlier runs left them unmatched.
     - medium
     - Done (commit ca19d69). The RTL keeps one register
       (``x1_exponent_next`` is ``[7:1]``, and the one-above compare reads
       ``x1_exponent_prior[0]``), so nothing is merged and the ``[[retimed]]``
       entry is gone from both configurations. Both revisions were built
       again and ``make signoff`` gave SIGNOFF PASS on both, with the release
       bars too: setup +5.95 ps (base) and +4.82 ps (change order) at SS, and
       1 of 57,700 compare points left to random cycles against 49. The two
       runs from an empty build folder are still to do.
     - runs/unmerged_register.rst, runs/empty_folder.rst
