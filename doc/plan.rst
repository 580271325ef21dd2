Cancan-CRE plan
===============

Cancan-CRE is the collective reduction engine of one port group of the
scale-out switch, which carries eight of them. It takes the group's ingress
packet stream, answers configuration packets, steers collective packets by a
256-entry communicator table and reduces FP32, INT32 and BF16 payloads in 64
accumulator slots. All of this leaves on one egress link to the crossbar. A
neighbouring group's 544-bit flit bus crosses the block from north to south
through two register stages that the block owns.

Ports, header fields and the outcome of each request are given in the
interface specification and are not repeated here. Figures marked as planned
are estimates that the implementation runs will replace.

Level, clock and reset
----------------------

We build the block as one flat level, ``cancan_cre``, because a hardened
reduction partition would have to carry the 544-bit pass-through bus over or
around its edge. Synthesis keeps the module hierarchy so that floorplan scripts
and reports can name the units. The change-order revision, ``cancan_cre_eco``,
is made from the routed base database.

============== ================================================================
Item           Value
============== ================================================================
clock          ``clk``, 1.25 ns in mode ``func`` and 10 ns in mode ``shift``
mode ``func``  ``scan_en`` held at 0 by case analysis
mode ``shift`` ``scan_en`` held at 1 by case analysis, port delays of 4 ns
reset          ``rst_n``, active low, asserted asynchronously
corners        SS (0.63 V, 100 C) for setup and hold, FF for hold, TT for power
============== ================================================================

There is one clock domain. ``rst_n`` enters the wrapper ``cre_reset_sync``,
whose two flops are cleared asynchronously and released on ``clk``. Every other
flop that needs a reset takes it synchronously from the synchronizer output,
because no ASAP7 scan flop has an asynchronous reset. The block therefore leaves
reset at the third rising edge after ``rst_n`` rises, as the interface
specification states under Reset.

No port accepts a transfer while the logic behind it is in reset, because both
credit counters are zero until the reset ends. The pass-through stages have no
reset, so a reset of the block neither drops nor invents a neighbouring flit.
Their outputs are known two cycles after any known input.

Units
-----

======================================= ============================================= ================ ================
Unit                                    Modules                                       Cells (planned)  Cells (routed)
======================================= ============================================= ================ ================
ingress buffer, classifier, status      ``cre_ingress``, ``cre_classifier``           6,500            9,483
communicator table, 256 valid flops     ``cre_comm_table``, ``cre_table_ram`` x 3     1,500            2,517
collective control unit                 ``cre_ccu``                                   3,000            1,408
forward pipeline and header rewrite     ``cre_rewrite``                               2,500            3,997
slot table, 64 entries                  ``cre_slot_table``                            6,000            7,951
reduction lanes                         ``cre_lane`` x 8                              22,400           58,136
accumulator banks                       ``cre_acc_bank`` x 4, ``cre_acc_ram`` x 16    1,500            1,420
egress merge, release and status FIFOs  ``cre_egress``                                4,500            19,190
pass-through stages                     ``cre_passthrough``                           1,200            2,688
clock gates (ICGx1), reset synchronizer ``cre_clock_gate``, ``cre_reset_sync``        in the units     in the units, 6
units at ``LANES`` = 8                                                                about 49,000     106,796
port buffers                            ``input*``, ``output*``                       about 1,800      1,756
hold buffers                            ``hold*``                                     3,000 to 5,000   13,351
timing repair buffers and clones        ``place*``, ``rebuffer*``, ``wire*``,                          2,455
                                        ``load_slew*``, ``clone*``
clock tree buffers and inverters        ``clkbuf*``, ``clkload*``, ``delaybuf*``                       3,346
scan-out buffers                        ``scan_out_buffer*``                                           16
all instances, macros aside                                                           55,000 to 58,000 127,720
======================================= ============================================= ================ ================

``LANES`` stays 8. The first synthesis gave 90,441 cells (run record First
placement), far above the plan, mostly in the lanes (about 6,700 each once the
X2 loop was rebuilt for speed) and in the egress and ingress buffers. Four lanes
would not bring the block near 50,000 cells, and they cannot meet the throughput
targets: at 4 lanes an FP32 beat takes two cycles in the lanes, so ingress beats
per cycle and FP32 elements per lane and cycle cannot both reach 0.98. Every
other size is fixed.

ASAP7 has no enable flop, so the stored arrays (ingress buffer, release FIFO,
status FIFO and slot table) load through one clock gate per entry instead of a
hold mux per bit. Placement and the clock tree add cells that synthesis does not
count:

- about 1,800 port buffers, one for each of the 1,789 signal pins,
- 3,000 to 5,000 hold buffers, because the 1,630 address, enable and data
  inputs of the macros need two or three buffers each to cover 55 ps of derated
  hold at FF (``wmask_in`` is tied high and needs none).

With the clock tree the block will have about 55,000 to 58,000 instances
(planned).

The routed column counts the instances of the base revision's final database
(run record Signoff route, the database that the sign-off run of commit
71c7f3e read). Fill, decap and tap cells are left out, and the 19 macros are
counted apart. A cell is counted in a unit when its instance name starts with
that unit's instance (``u_ingress``, ``g_lane[3]``, ``g_bank[0]`` and so on),
so a unit's count holds its flops, scan flops and clock gates. The 6 cells of
the last unit row are the reset synchronizer's, since the clock gates are
already in their units. Buffers and clock cells that placement, the clock tree
and repair insert get flat names and belong to no unit. They are counted in
rows of their own by name, as the second column gives.

The lanes have 6,900 to 7,991 cells each. The hold buffers are more than twice
the plan, and few of them sit where the plan expected. Followed through their
chains to the first unit cell that they drive, 5,652 end in the egress unit,
3,491 in the ingress unit, 1,332 in the pass-through stages, 1,153 in the slot
table and 1,097 in the rewrite stage, and only 9 at a macro input.

Header pipeline
---------------

A header presented at the ingress pins in cycle 0 leaves the egress pins in
cycle 6. Payload beats follow their header through the same stages, one per
cycle.

==== ===== ====================================================================
Edge Stage Work
==== ===== ====================================================================
1    IN    pin register, buffer bypass when the buffer is empty, header decode
2    LK    ``ctx`` latched in the table macros, valid flop read, slot tag match
3    CC    table word (320 bits) and destinations registered: lowest set bit of
           the rank, parent, children, RD and RH partners, expected count.
           Release and status room reserved.
4    RW    destination selected by ``alg``, header rewritten or multicast
           marked, route beat inserted
5    MG    egress arbitration between forward, release and status streams
6    OUT   pin register
==== ===== ====================================================================

The CCU computes the destinations of all four algorithms in parallel at CC,
and RW selects one by ``alg``. A configuration packet acts at
LK. Its effect on the valid flops and the slot table is bypassed to the lookup
one cycle behind it, so that a lookup right after a configuration packet of the
same ``ctx`` sees the effect.

Reduction pipeline
------------------

Contribution beats enter the lanes at CC. The reduction stages are not held,
because write-back has nowhere to wait.

A BF16 beat leaves CC in one cycle like any other beat, but it takes two cycles
in the lanes, one row each. Its low half issues from CC, and the beat then
waits in the lane queue of the slot table for its high half, with the later
beats of its contribution behind it. The lanes hold one contribution at a time,
so a contribution that finds the queue busy keeps its first beat in CC until
the queue has drained. Its forwarded copy goes on to RW meanwhile (DR-16,
DR-17). The queue has two entries, because a BF16 contribution has at most
four beats and the lanes finish one every two cycles. The lanes take the beat
and its attributes from issue registers that load at the edge of the bank
read, so the queue puts no select in front of X1.

==== ===== ======================================================================
Edge Stage Work
==== ===== ======================================================================
3    RD    row address latched in the four macros of the bank (the CC edge)
4    X1    accumulator word registered, contribution unpacked (BF16 widened,
           special values flagged)
5    X2    FP32 add, INT32 add, max or min in one cycle, into the result register
6    WB    write register latched in the bank macros, release FIFO written when
           the contribution completes its slot
==== ===== ======================================================================

The accumulate loop closes in one cycle. X2 takes the old value from one of the
sources below, so back-to-back contributions to one row run at full rate
without a stall (DR-1).

======================================== =======================
Case                                     X2 operand
======================================== =======================
first contribution to the slot           identity of ``redop``
last beat on the same row 1 cycle ahead  result register
last beat on the same row 2 cycles ahead write register
last beat on the same row 3 cycles ahead previous-write register
otherwise                                macro word
======================================== =======================

The third source is needed because a read and a write of one row at the same
edge return the old word. The first contribution is combined with the identity,
as the interface specification requires under Reduction, so that its values
pass the same subnormal and NaN rules as later ones. A beat held at CC, for
release room, for the lanes or behind its forwarded copy, reads its row again
in each held cycle, and a queued beat reads each of its rows at the edge before
that half issues. The distances in the table therefore count from the cycle in
which the beat issues, and a long hold never yields a stale word (DR-22).

Memories
--------

Each communicator entry is split over three single-port macros. The valid bits
are flops, so VALIDATE and FREE take one cycle.

===== =================== =====================================================
Macro Type                Contents of word ``ctx``
===== =================== =====================================================
T0    ``fakeram_256x128`` peer IDs 0 to 7
T1    ``fakeram_256x128`` peer IDs 8 to 15
M     ``fakeram_256x64``  peer mask, RD and RH partner flags per step, ``steps``
===== =================== =====================================================

Peer k is the endpoint of rank ``rank XOR 2^k``, as in the communicator table of
"A Novel Approach to Supporting Communicators for In-Switch Processing of MPI
Collectives" (sections 3.1 and 4.2). A WRITE computes from ``size - 1`` and
the rank everything that a lookup needs (the mask, ``steps``, the lowest set bit
of the rank, a rank-zero flag, the tree's expected count and, for each step,
whether RD and RH have a partner) and stores it in M, so the lookup does no
subtraction, population count or magnitude compare. Size and rank themselves
are not kept. A WRITE writes the macros at the edge its beats leave LK, with no
other beat taken at that edge, so a WRITE packet costs two idle cycles. Lookups and
configuration writes come from one ordered stream and use the macros in LK, so
they never meet in one cycle.

The accumulators are 64 slots of 64 values of 32 bits, that is 512 rows of 256
bits at 8 lanes. Slot s owns rows 8s to 8s+7. FP32 and INT32 beat b uses row
8s+b, and BF16 beat b uses rows 8s+2b and 8s+2b+1, which is why a BF16
contribution is limited to 4 beats (DR-2). The sixteen ``fakeregfile_128x64``
two-port macros are arranged as follows:

- bank = row mod 4 and the macro address is row div 4, so four banks of 128
  rows match the macro depth,
- macro column p holds lanes 2p and 2p+1 (64 bits) in all four banks,
- column p with lanes 2p and 2p+1 forms one slice of the floorplan.

The slot table keeps the key (``ctx``, ``tag``, ``step``), ``dtype``, ``redop``, ``len``, the
arrival count and the expected count of each slot.

Latency and throughput
----------------------

The latencies stated in the interface specification under Latency and
throughput follow from the two pipeline tables when neither link holds:

- Header. IN to OUT is six edges, so a header presented in cycle 0 leaves in
  cycle 6, at the bound.
- FP32 and INT32 result. A 1-beat completing contribution reaches WB and the
  release FIFO at edge 6, the merge register at edge 7 and the output register
  at edge 8. The result leaves in cycle 8, one under the bound of 9. In a
  longer contribution the first result beat is written earlier, so it can
  leave sooner.
- BF16 result. A result beat packs both rows of one contribution beat, and the
  second row reaches WB one edge later. The beat is rounded to nearest even on
  its way into the release FIFO, and a 1-beat result leaves in cycle 9, at the
  bound. An own host's forwarded 4-beat contribution sends its copy at the
  beat rate, so the merge is free for the result soon after the last beat. Its
  result takes 9 cycles when two or more idle ingress cycles follow the
  partner's 4-beat BF16 contribution, 10 after one and 11 back to back, since
  the lanes still hold the partner's beats; a 1- to 3-beat BF16 contribution
  right behind its partner's takes 10 (DR-16).
- Pass-through. Stage 1 is the input register and stage 2 the output register,
  so a flit leaves two cycles after it arrives.

Throughput follows from the beat width and the lane count. IN to OUT moves
one beat per cycle, and LK makes one lookup per cycle. In the lanes:

- 8 lanes of 32 bits take one FP32 or INT32 beat per cycle, which is 8 FP32
  elements per cycle.
- A BF16 beat holds 16 values and takes two lane cycles, so BF16 contributions
  are reduced at half the beat rate. Their beats still pass CC at the beat
  rate, and only a contribution behind them waits.
- At 4 lanes the reduction rates are halved.

A multicast packet gets one route beat after its header. A stream of 1-beat
BT_DOWN packets therefore leaves at one packet per two cycles, although the
block still moves one beat per cycle (DR-10).

The bench prints these figures, and the targets are:

======================================= ============= =========================================
Figure                                  Target        Run
======================================= ============= =========================================
``beats_per_cycle``                     at least 0.98 ``+test=workload``
``fp32_elements_per_cycle`` / ``lanes`` at least 0.98 ``+test=workload``
``lookups_per_cycle``                   at least 0.98 ``+test=lookup`` (1-beat unicast packets)
======================================= ============= =========================================

Flow control and the release reservation
----------------------------------------

Both links follow the credit rules of the interface specification under Links
and credits. A credit goes back when a beat leaves the ingress buffer. The block's
registers add 3 cycles to the credit round trip, so 8 entries keep one beat per
cycle while the sender turns a credit into a beat within 5 cycles (planned).

A hold at MG, for lack of egress credit or while another stream owns the merge,
reaches back through RW and CC to IN, and the ingress buffer absorbs it.

The merge moves whole packets and takes the forward, release and status streams
in turn. The release FIFO holds 16 beats, two results of the largest size (8
FP32 beats), the status FIFO holds 4 one-beat packets, and RW holds up to 4
forward beats. These rules keep the merge free of deadlock (DR-3):

- A contribution that completes its slot leaves CC only when ``len`` + 1
  release entries are free and unreserved. It reserves them there, and WB fills
  them.
- A packet that will produce a status packet leaves CC only with one status
  entry reserved.
- The merge starts a status packet when it is in the FIFO. It starts a release
  packet when its first beat is in the FIFO, except while an own host's RD or RH
  contribution that is also forwarded and completes its slot is in CC. Such a
  result waits until all its beats are in the FIFO, because its later beats
  leave CC only behind its own forwarded copy, which the merge could not take
  while it owned the release packet (DR-12, DR-14, DR-23). Other releases
  start at their first beat, because their later beats never wait for the
  egress. From the start of a release packet the lanes deliver each result
  beat within four edges without a hold.
- The merge starts a forward packet at its header, because the reservations
  ensure that nothing behind CC can hold its remaining beats.

With no free slot a new contribution is refused with FULL and dropped, because
holding the single ingress stream would also hold the contributions that free
slots. Software recovers with ABORT or FREE (DR-4).

Test and clock gating
---------------------

We use full scan in 16 chains stitched by location. ``scan_in`` is on the west
edge and ``scan_out`` on the east edge, so each chain runs from west to east
through a horizontal strip of about 10.4 um. The two synchronizer flops are the
only flops outside the chains. Clock gates are ICGx1 cells behind
``cre_clock_gate``, with their test enable on ``scan_en``.

=============================================== ===== ===================================
Gated clock                                     Gates Enable
=============================================== ===== ===================================
reduction lane                                  8     a beat in X1, X2 or WB
accumulator bank read clock                     4     a read of the bank at RD
accumulator bank write clock                    4     a write of the bank at WB
table macros T0, T1 and M                       1     lookup or configuration write at LK
ingress buffer, release and status FIFO entries 20    write of the entry
lane queue entry                                2     write of the entry
slot table entry                                64    allocation or count update
pass-through stage 1 data                       1     ``pt_in_valid``
pass-through stage 2 data                       1     stage 1 registered valid
=============================================== ===== ===================================

The pass-through valid flops are not gated, so that they also load zero, and
stage 2 loads on stage 1's registered valid (DR-5). Macro clock pins hang on
the register tree, not on a separate macro tree.

Floorplan
---------

The core is sized from the first synthesis at a starting utilization of 48%,
macros included, with a width of 1.2 times the height. The outline is fixed at
RTL freeze. Macro sizes are taken from the kit LEFs.

====================== =============================== ==========
Size                   Derivation                      Value
====================== =============================== ==========
``fakeram_256x128``    16.72 um x 84 um, 2 instances   2,809 um2
``fakeram_256x64``     16.72 um x 42 um                702 um2
``fakeregfile_128x64`` 8.36 um x 33.6 um, 16 instances 4,494 um2
macro area             sum of the above                8,006 um2
cell area (planned)    first synthesis                 8,000 um2
core area              (cell area + 8,006 um2) / 0.48  33,345 um2
core height            sqrt(core area / 1.2)           166.7 um
core width             1.2 x height                    200.0 um
====================== =============================== ==========

Data flow from west to east, and the pass-through bus crosses the data path in
the middle. The coordinates below are for the planned 200 um by 167 um core.

============================== ========================== =========================================
Region                         Place (um)                 Notes
============================== ========================== =========================================
ingress buffer, classifier     x 0 to 20                  next to the ingress pins
T0 and T1                      x 25 to 58.4, y 83 to 167  back to back, flush with the north edge
M                              x 41.7 to 58.4, y 39 to 81 under T1
CCU, rewrite, slot table       x 55 to 90                 between the table and the lanes
four slices                    x 85 to 188                25.75 um each, lanes west of their macros
macro columns                  y 13 to 154                four macros with 2.2 um gaps
egress merge, output registers x 188 to 200               next to the egress pins
pass-through stage 1           y 155 to 167               under the north pins
pass-through stage 2           x 50 to 100, y 0 to 12     between the base and ECO pin groups
ECO corridor                   x 0 to 117, y 0 to 25      see Keep-outs
============================== ========================== =========================================

The macro columns stop 1 um short of the 12 um pass-through bands. Column 0
starts at x 102.4 um, clear of the ECO corridor, and stage 2 sits just north
of the corridor.

======================== ===== =========== ================================
Macro                    Count Orientation Pin edge faces
======================== ===== =========== ================================
T0 (``fakeram_256x128``) 1     R0          west, the ingress band
T1 (``fakeram_256x128``) 1     MY          east, the CCU
M (``fakeram_256x64``)   1     MY          east, the CCU
``fakeregfile_128x64``   16    R0          west, the two lanes of its slice
======================== ===== =========== ================================

Each macro has its pins on M4 along one long edge, which is west in R0 and east
in MY. T0 and T1 sit back to back because, side by side with both pin edges
east, T0's 267 pins faced T1's back across 1.56 um (DR-6).

Pins
~~~~

Pins sit on one track in seven of the lower layer (0.336 um) and one in six of
the upper layer (0.384 um), which gives 5.58 pins per um of edge.

===== =================================================================== ==== ====== =====
Edge  Ports                                                               Pins Layers Span
===== =================================================================== ==== ====== =====
west  ``in_*``, ``node_id``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` 359  M4, M6 64 um
east  ``eg_*``, ``scan_out``                                              340  M4, M6 61 um
north ``pt_in_valid``, ``pt_in_data``                                     545  M5, M7 98 um
south ``pt_out_valid``, ``pt_out_data``                                   545  M5, M7 98 um
===== =================================================================== ==== ====== =====

The west group is centred on the ingress band above the ECO corridor, with
``clk`` and ``rst_n`` at mid-height. The north and south groups run from x 51 to
149 um. The west end of the north group lies over T1 and its channel. Those pins
are on M5 and M7, above the macro's M4 obstruction, and their stage 1 flops sit
east of the channel.

The pass-through bus is spread over 98 um to relieve the slices that it crosses
(DR-7). A 25.75 um slice then carries 545 x 25.75 / 98 = 143 bus wires beside
its 274 lane-to-macro wires, which is 417 of about 820 usable vertical tracks on
M3, M5 and M7, or 51%. We accept up to 70% in the congestion map. Above that,
columns 1 and 2 go back to back under the bus with their lanes outside, since
the macros use no layer above M4.

Keep-outs
~~~~~~~~~

- Standard cell rows stay 2 um from each macro.
- No macro pin edge faces another macro closer than 8 um.
- A 5 um strip in front of each macro pin edge is kept for hold buffers.
- The ECO corridor holds no cells but taps (a full placement blockage). With half of it
  open to placement, the cells there reached M5 through M4 landings inside the
  held tracks, and detailed routing could keep only 163 of them clear. Routing
  blockages on M4 and M6 reserve 600 horizontal tracks clear of the supply
  straps for the 545 ``pt_out`` nets that the ECO reroutes (DR-11), from 8 um
  above the south edge, where the base's ``pt_out`` pin accesses lie (DR-40),
  to 25.75 um, under the placement blockage's top at 25 um above the core's
  edge (26.08 um above the die's). The ECO script removes both.
- M8 and M9 carry power only. Signals use M1 to M7.

Power grid
----------

M1 and M2 follow the rows. M5 straps cover the core at a 2.7 um pitch and M6
straps at 5.4 um. Over each macro the M5 straps are joined to the macro's M4
supply pins, and over the accumulator columns the M5 pitch is 1.35 um. M7
straps at a 10.8 um pitch join the M6 straps to M8 at every crossing, and over
the macros their pitch is 5.4 um (tables) and 4.0 um (accumulators). They take
about 13% of the M7 track length, 12% in the core. M8 and M9 carry a mesh of
1.8 um straps at a 5.6 um pitch whose M9 block pins feed the grid.

The static drop is limited to 2% of 0.7 V, that is 14 mV on each rail at TT,
counted from the block's M9 pins. The switch top budgets its drop to those
pins. The macros draw 80 mW by the specification's estimates (6 mW for each
``fakeram_256x128``, 4 mW for each of the other 17), probably more than half of
the block. An accumulator column draws 4 x 4 mW / 0.7 V = 23 mA (estimate), so
each rail from the M9 pins to a column's M4 pins must stay below about 0.6 ohm.
Because the macro figures rest on typical-only abstract views, the IR result is
an estimate as well.

Timing budgets
--------------

======================== ===========================================================
Item                     Budget
======================== ===========================================================
period                   1,250 ps at SS
uncertainty              30 ps setup, 8 ps hold
on-chip variation        5% derate on cells and wires
macro views              typical only, so a further 10% derate
macro clock to output    218 ps in the view, 240 ps derated
macro hold               50 ps in the view, 55 ps derated
flop-to-flop logic       about 1,050 ps, after uncertainty, about 60 ps of derate
                         and about 100 ps of scan-flop clock-to-output and setup
logic after a table read about 910 ps, with the macro's 240 ps in place of the flop
port delay               450 ps, leaving about 700 ps of wire and port buffer inside
======================== ===========================================================

We expect these paths to bind:

- the one-cycle FP32 accumulate loop in X2, with the operand mux in front,
- the table word into the CCU destinations,
- the slot tag match at LK into the row address of sixteen macros at RD,
- the 320-bit merge into the output register.

Long paths are fixed in the RTL until placed SS timing with scan and clock gates
is within 5% of the period (62 ps). LVT serves the flops and clock buffers, and
SLVT is limited to 25% of cells.

The ECO
-------

The change order is applied as a script on the signed-off routed base database,
with no RTL change.

=================== ===================== ===============================
Item                Base                  ECO revision
=================== ===================== ===============================
ingress input delay 450 ps                550 ps
egress output delay 450 ps                550 ps
``pt_in`` pins      north, x 51 to 149 um unchanged
``pt_out`` pins     south, x 51 to 149 um south, x 1 to 99 um (west half)
changed instances                         at most 3%, about 1,700
=================== ===================== ===============================

The clock tree, the flops and the macros are frozen, and only data-path cells
are resized, added or moved. Because the ports are registered at the pins, the extra
100 ps on ingress and egress costs only resizing of port buffers. The 545
``pt_out`` port buffers move with their pins, about 1% of the instances. Stage 2
is placed between the two pin groups in the base run, so that both groups meet
the 450 ps pass-through budget without moving a flop.

The script applies the new constraints, removes the corridor blockages, moves
the pins, reroutes the touched nets and repairs timing. Its sign-off
configuration takes the same limits, a [frozen] table and the new budgets. A
run record gives the worst slack on ingress, egress and pass-through before and
after the ECO.

Open points
-----------

- At ``LANES`` = 4 a BF16 result beat spans four rows, which by the count above
  gives 11 cycles. Skipping the merge register brings it to 10, still over the
  bound of 9, so 4 lanes would need a further pipeline change and a new review
  (DR-9). FP32 at 4 lanes gives 9.
- The one-cycle X2 loop has no fallback. A two-stage adder with 1-beat
  contributions alternating between two rows of the slot needs a second,
  dependent two-stage add at release. On the release path as built (result
  register, release FIFO, merge register, output register) a 1-beat FP32
  result would then leave in cycle 11 and a BF16 result in cycle 12. Skipping
  the merge register for an uncontended release and writing the combined sum
  straight into the release FIFO would bring FP32 to 9, but BF16, whose second
  row enters the lanes a cycle later, would stay at 10, and so would FP32 at 4
  lanes. The loop must therefore meet 1.25 ns at SS within the SLVT limit, and
  its slack is read in every placement and route run (DR-1, DR-24).
- The first build had an 8-beat release FIFO. An unbroken stream of
  completing contributions of 5 to 8 beats then held CC for part of each
  packet, and the sustained run measured 0.973 beats per cycle. The FIFO now
  has 16 beats, which costs about 2,600 flops, and the same run measures 1.000.
