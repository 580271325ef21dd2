Cancan-CRE integration notes
============================

Cancan-CRE is one flat hard block, and the switch carries eight copies of it,
one for each group of eight ports. Each copy sits between its group's ingress
and the crossbar and carries a neighbouring group's pass-through bus from its
north edge to its south edge. Two revisions are delivered. The base revision
has the budgets of the specification, and the change-order revision
(``cancan_cre_eco``) has longer ingress and egress budgets and moves the
``pt_out`` pins to the west half of the south edge. Port behaviour is given in
the interface specification.

The base revision is signed off: its second rebuild's full sign-off run gave
SIGNOFF PASS (out build/signoff/rebuild2, flow of commit 66cbbf5, run record
Second rebuild of the base), the third and fourth builds repeated its figures,
and the fourth build's run with the release bars passed too (out
build/signoff/release, run record Fourth build from an empty folder, and make
signoff). Both revisions are signed off in release 1.0 (commit a2da8bb):
``make signoff`` on that commit gave SIGNOFF PASS for the base (out
build/signoff/full) and for the change order (out build/signoff/eco), run
record Change order routed as a whole, and make signoff on release 1.0.
The change order has since gained a flavour repair stage after its route,
with which ``make signoff`` gave SIGNOFF PASS on both revisions, with the
release bars too, and raised its setup at SS from 0.071 to 4.31 ps (run
record The change order's flavour repair, and make signoff with it).
The present netlist keeps one register for each lane's exponent bit 0
where synthesis had merged two (commit ca19d69); its function and ports are
unchanged, but its layout was built and closed again. ``make signoff`` on
ca19d69 gave SIGNOFF PASS on both revisions, with the release bars too (run
record One register for the lanes' exponent bit 0), and the views of this
release come from that netlist. Figures that this record measured are
marked as such below; the rest name the earlier run that measured them.
Every figure below names the run that measured it. Where a figure comes from an
earlier base (the fixed base, run records Closure route and Last fixes on the
routed base, sign-off out build/signoff/fix3), it says so; the rebuilt bases
keep its floorplan, pins, supply grid and tree settings. The change order's
figures come from that release run (out build/signoff/eco) unless a figure
names an earlier one. Figures that rest on the macros' typical-only
Liberty views are marked as estimates.

Views
-----

``make views`` writes the hand-off views of both revisions under
``build/views/``, each named for its revision: ``cancan_cre.*`` for the base
and ``cancan_cre_eco.*`` for the change order. ``make views-base`` and
``make views-eco`` write one revision each. The cell is ``cancan_cre`` in
every view of both revisions, so either drops into the same chip netlist.
None of the views is committed.

=============== ============================== ===================================================
View            Files of the base              Contents
=============== ============================== ===================================================
GDS             ``cancan_cre.gds``             the layout, streamed with the platform's layer map
LEF             ``cancan_cre.lef``             abstract for placement and routing at the chip
                                               level
Liberty         ``cancan_cre_slow.lib``,       timing model for the slow and the fast corner,
                ``cancan_cre_fast.lib``        each written in a session with that corner alone
netlist         ``cancan_cre.v``               the routed netlist with scan, as Verilog
SPEF            ``cancan_cre_slow.spef``,      extracted parasitics, one file for each corner
                ``cancan_cre_fast.spef``
SDC             ``cancan_cre_func.sdc``,       the block's constraints for modes ``func`` and
                ``cancan_cre_shift.sdc``       ``shift``, with the reference pin resolved
=============== ============================== ===================================================

The Liberty models are written with ideal port drivers and no output load.
Otherwise the model would add the driver of the clock port (about 25 ps) to
every arc, and its clock-to-output arcs would hold the SDC's 5 fF load before
the chip level's own load is added (14 ps too slow at the slow corner). The
chip level's own drivers and loads stand in for them. The models also leave out the
SDC's derates, both the 5% OCV and the SRAMs' 10%, and they hold mode
``func`` only (``scan_en`` at 0). The chip level applies its own derate to the
block's arcs. Each Liberty view says in its library comment that it is an
estimate, because the SRAMs are timed from their typical-only views at both
corners.

Each model carries the block's clock insertion as clock tree paths on its
``clk`` pin (at most 416 ps for a rising clock at the slow corner on the
previous routed base), and its clock-to-output arcs include it. With
an ideal clock at the chip level, OpenSTA subtracts the insertion from those
arcs, so the chip level must time the block with a propagated clock. The
clock-to-output arcs hold one value for each edge, the latest, so hold at the
chip level is read optimistic at the block's outputs. At the slow corner the
earliest fall at ``in_credit`` is 25 ps before the model's arc without
derates (run record Views read-back).

The platform has one set of extraction rules, so the slow and the fast SPEF
are the same file, the one that the flow's final report extracted.

The SDC views are written by ``write_sdc`` from a session with the routed
database and its parasitics. They hold the clock, the derates and every port
delay against the resolved reference pin, and they source no other file. The
recipe fails when a delivered SDC contains a ``source`` command. The change
order's ``func`` SDC carries its longer ingress and egress budgets (see
Timing budgets). Both revisions share the ``shift`` constraints.

``make views-check`` reads the LEF and each Liberty view back into OpenROAD,
with the block as a macro in a wrapper netlist, and compares the setup and
clock-to-output arcs of twelve ingress, egress and pass-through ports with
the block's own timing at the same corner. That timing comes from the routed
database and its SPEF, in the session that wrote the model, without the
derates and again with them. The check fails when a port, a pin or an arc is
missing from a view.

Outline and pins
----------------

The outline was fixed at RTL freeze. The core lies 1.08 um inside the die on
every side.

====== =========== ============ ==========
Box    Width (um)  Height (um)  Area (um2)
====== =========== ============ ==========
die    235.440     196.560      46,278.1
core   233.280     194.400      45,349.6
====== =========== ============ ==========

The pins of the base revision, read from its final database (run record
Signoff route), are listed below with the ports in order along the edge. West
and east pins are given by y, north and south pins by x, all at the pin centre
in die coordinates. Each pin is 0.1 um deep, and the groups alternate between
their two layers pin by pin. No west pin lies below y 28 um, beside the ECO
corridor, whose M4 and M6 tracks are held for the change order.

===== ======================================================== ==== ====== =================== ============
Edge  Ports                                                    Pins Layers Range (um)          Pitch (um)
===== ======================================================== ==== ====== =================== ============
west  ``scan_in[0:15]``, ``scan_en``, ``node_id[0:15]``,       161  M4, M6 y 28.28 to 97.07    0.38 to 0.48
      ``in_data[0:127]``
west  ``clk``, ``rst_n``                                       2    M6     y 97.81 and 98.77   0.96
west  ``in_data[128:255]``, ``in_credit``, ``in_valid``,       196  M4, M6 y 99.52 to 194.32   0.44 to 0.53
      ``in_sop``, ``in_eop``, ``in_hdr[0:63]``
east  ``scan_out[0:15]``, ``eg_data[0:255]``, ``eg_valid``,    340  M4, M6 y 2.27 to 194.26    0.52 to 0.62
      ``eg_sop``, ``eg_eop``, ``eg_hdr[0:63]``, ``eg_credit``
north ``pt_in_valid``, ``pt_in_data[0:543]``                   545  M5, M7 x 58.96 to 176.46   0.17 to 0.26
south ``pt_out_valid``, ``pt_out_data[0:543]``                 545  M5, M7 x 58.96 to 176.46   0.17 to 0.26
===== ======================================================== ==== ====== =================== ============

The north and south groups are centred on the die and span half its width, so
the neighbouring bus passes straight through. The chip level must bring it to
the north pins and take it from the south pins.

In the change-order revision only the south group moves. ``flow/eco.tcl``
spreads the 545 ``pt_out`` pins evenly over x 2.00 to 117.72 um, the west half
of the south edge. Each pin keeps its layer and its place in the order, so
``pt_out_valid`` stays the westmost pin.

===== ======================================== ==== ====== ===================== ============
Edge  Ports                                    Pins Layers Range (um)            Pitch (um)
===== ======================================== ==== ====== ===================== ============
south ``pt_out_valid``, ``pt_out_data[0:543]`` 545  M5, M7 x 2.11 to 117.61      0.21
===== ======================================== ==== ====== ===================== ============

These centres follow from the script's rule; the change order on the fixed
base placed them so (``flow/eco.tcl`` logged x 2.00 to 117.72 um for the pin
span, run record Change order on the routed base), with each pin snapped to its
track. Every other pin, the outline and the supply pins
are the same in both revisions, which the ECO's sign-off configuration holds
frozen.

Signals use M1 to M7. M8 and M9 carry power only.

Supply
------

The supply pins are the block's M9 straps. They run the full height of the
core, and each net's straps are 5.6 um apart, so a 16 um bump pad anywhere
over the block covers at least two straps of its net. The grid below them is
described in run record Power grid with M7 straps.

==== ===== ====== ========== =================================== ==================
Net  Layer Straps Width (um) Strap centres x (um)                Extent y (um)
==== ===== ====== ========== =================================== ==================
VDD  M9    41     1.8        4.88, then every 5.6, to 228.88     1.07 to 195.49
VSS  M9    42     1.8        2.08, then every 5.6, to 231.68     1.07 to 195.49
==== ===== ====== ========== =================================== ==================

The static drop is checked from a bump grid over the block. Each rail has its
bumps on a 50 um grid through the die centre (117.72, 98.28). VSS sits on that
grid, and VDD is offset from it by 25 um in x and in y. Bumps lie at least
10 um inside the die. Each bump is a 16 um pad over the M9 straps of its net.
Every strap under a pad is a contact, and it is fed at the pad centre and at
the pad's two edges in y. ``tools/power_sources.py`` derives these points from
the straps of the floorplan database into ``signoff/power_sources.toml``,
which the sign-off configurations of both revisions include.

==== =================================== ================================ ===== ===========
Net  Bump centres x (um)                 Bump centres y (um)              Bumps Feed points
==== =================================== ================================ ===== ===========
VSS  17.72, 67.72, 117.72, 167.72,       48.28, 98.28, 148.28             15    126
     217.72
VDD  42.72, 92.72, 142.72, 192.72        23.28, 73.28, 123.28, 173.28     16    132
==== =================================== ================================ ===== ===========

The limit is 2% of 0.7 V at TT, that is 14 mV on each rail. The block is
judged against the whole 2% from these bumps, so it leaves no share of the
limit to the chip level. This holds only if the chip's bumps land on the
block's straps as above. A chip-level grid between the bumps and the block's
M9 pins adds its own drop to the block's, and the limit would then have to be
divided between the two levels.

The sign-off run of run record Closure route (out build/signoff/closure2,
commit c4e3c2f) measured these figures on the present grid (M7 straps, M8 and
M9 straps of 1.8 um every 5.6 um). They are estimates because the macros are
taken at the specification's 4 mW for each 128x64 or 256x64 macro and 6 mW for
each 256x128 macro:

==================== ================ ==============
Figure               Result           Limit
==================== ================ ==============
static drop, worst   1.04% (7.25 mV)  2%
rail
power on the         146.4 mW, of     none
workload             which macros
                     105.6 mW
==================== ================ ==============

The earlier grid (M8 and M9 straps of 1.6 um every 10.8 um, no M7 straps)
had dropped 3.84% on VDD and 4.20% on VSS in run record Signoff route.

Clock
-----

``clk`` enters on the west edge at mid-height and runs at 800 MHz in mode
``func`` and at 100 MHz in mode ``shift``. The block's own tree starts at the
pin and clocks every register and macro, including the port registers. No
clock is passed to or taken from the neighbours.

The port budgets count from the mean clock arrival at the block's registers,
not from the ``clk`` pin. The constraints take this from
``at_mean_arrival clk``, which names a register whose clock arrival is
nearest the mean as the reference pin of every input and output delay. It is
chosen again in each session, and sign-off times one corner a session, so the
pin differs by corner. In the sign-off run of the fixed base (out
build/signoff/fix2):

====== ============================================================
Corner Reference pin of every port delay, modes func and shift
====== ============================================================
SS     ``u_slot_table/g_entry[23].tag[1]$_DFF_P_/CLK``
TT     ``u_passthrough/first_data[191]$_DFF_P_/CLK``
FF     ``u_egress/g_release[12].entry[46]$_DFF_P_/CLK``
====== ============================================================

The budgets assume that the ingress sender's, the crossbar's and the
neighbouring groups' registers are clocked at the same time as that pin, that
is at the chip's arrival at ``clk`` plus the block's insertion delay. Any
difference between the two is skew that the chip level takes from its own side
of the budget. The same run gives the mean register arrival, midway between
early and late arrival with the 5% derate:

====== ====================== =====================================
Corner Mean register arrival  Port registers, farthest from the mean
====== ====================== =====================================
SS     384.4 ps               38.4 ps
TT     288.4 ps               30.1 ps
FF     235.4 ps               30.9 ps
====== ====================== =====================================

All 1,764 port registers lie within 62.5 ps (5% of the period) of the mean at
every corner. The fix stage moved the clock pin of
``u_passthrough/first_valid``, 72.0 ps from the mean before, to another leaf of
its clock. The views' SDC carries the pin chosen in the session that wrote
each view. ``tools/clock_report.tcl`` (``make clock-report``) measures the tree
without derates on the fixed base: 1,754 port registers (it leaves out the
scan and reset ports) with a mean of 379.0 ps at SS and 235.3 ps at FF, the
farthest 21.3 and 23.7 ps from it.

No register clock pin misses the slew limit of 60 ps at TT: the worst of
18,044 is 46.3 ps on the base (out build/signoff/full) and 47.9 ps on the
change order (out build/signoff/eco), in the run record One register for the
lanes' exponent bit 0. In that run the port registers lie at most 32.7 ps
(SS), 35.7 ps (TT) and 37.8 ps (FF) from their mean arrival of 343.1, 255.1
and 206.7 ps on the base, and 33.7, 36.6 and 38.7 ps from 342.8, 254.9 and
206.6 ps on the change order, whose tree is the base's; none of the 1,771
port registers that sign-off counts is over.

Reset and credit start-up
-------------------------

``rst_n`` is active low and asserted asynchronously. Inside the block it
reaches only the two flops of the synchronizer ``cre_reset_sync``, and every
other flop takes its reset synchronously from them. The block leaves reset at
the third rising edge of ``clk`` after ``rst_n`` rises. In timing, the path
from the pin to the synchronizer is held to one period (1,250 ps, clock
latency ignored) with no hold or removal check, because the pin is
asynchronous to ``clk``.

The ingress sender's credit counter and the crossbar's input port for this
group must be reset together with the block, because the block returns its
whole buffer depth after every reset and forgets the credits that the crossbar
has outstanding. The three leave reset through their own synchronizers, so
their release edges may differ. The interface specification, section Reset,
gives these rules:

===================================================== =====================
Rule                                                  Value
===================================================== =====================
release edge of the sender or the crossbar port,      at most 8 cycles
before or after the block's
``in_credit`` held low after the block's reset ends   16 cycles, then 8
                                                      pulses from the 17th
``eg_credit`` held low by the crossbar port after its 16 cycles
own reset ends
sender counts ``in_credit`` pulses                    from the end of its
                                                      own reset
neighbour still in reset after the block has left it  holds ``in_valid`` or
                                                      ``eg_credit`` low
===================================================== =====================

The bench's reset test (``+test=reset``) releases the sender and crossbar
models up to 8 cycles before and after the block (design review DR-27). The pass-through
stages have no reset, so a reset of the block neither drops nor invents a
flit of the neighbouring group. Their outputs are known two cycles after any
known input.

Timing budgets
--------------

In mode ``func`` every port delay counts from the reference pin above. An
input delay is the time after the reference clock edge at which the input may
last change at the pin, and an output delay is the time that the chip level
needs after the pin. The minimum delays are 0 in both revisions, so inputs
must hold until the reference edge, and outputs do not change before it.

=============================================== ===== ====== ========== =============
Ports                                           Dir   Min    Max, base  Max, ECO
=============================================== ===== ====== ========== =============
``in_valid``, ``in_sop``, ``in_eop``,           in    0 ps   450 ps     550 ps
``in_hdr``, ``in_data``
``in_credit``                                   out   0 ps   450 ps     450 ps
``eg_valid``, ``eg_sop``, ``eg_eop``,           out   0 ps   450 ps     550 ps
``eg_hdr``, ``eg_data``
``eg_credit``                                   in    0 ps   450 ps     450 ps
``pt_in_valid``, ``pt_in_data``                 in    0 ps   450 ps     450 ps
``pt_out_valid``, ``pt_out_data``               out   0 ps   450 ps     450 ps
``node_id``, ``scan_en``, ``scan_in``           in    0 ps   450 ps     450 ps
``scan_out``                                    out   0 ps   450 ps     450 ps
=============================================== ===== ====== ========== =============

The change order raises only the maximum delays of the ingress and egress
beats. The credit returns keep the base budgets in both revisions, and
``rst_n`` is timed as given under Reset and credit start-up. In mode
``shift`` every port has a maximum delay of 4 ns and a minimum of 0 in both
revisions.

The ports were timed with a BUFx4 driving every input and 5 fF on every
output. Every port is registered at the pin, scan aside, so each budget
covers only the wire and port buffer between the pin and its register. The
worst slack on the three interfaces that the change order touches, setup at
SS and hold at FF (``make eco-slack`` in ``make signoff`` on commit
ca19d69, run record One register for the lanes' exponent bit 0):

======================== ================ ================ ======================
Interface                Base,            Base,            Change order,
                         base budgets     ECO budgets      ECO budgets
======================== ================ ================ ======================
ingress inputs           332.0 / 11.6 ps  232.0 / 11.6 ps  229.9 / 11.0 ps
egress outputs           433.9 / 26.0 ps  333.9 / 26.0 ps  351.8 / 28.0 ps
pass-through south pins  498.6 / 37.5 ps  498.6 / 37.5 ps  466.3 / 65.3 ps
======================== ================ ================ ======================

Scan
----

The block has full scan in 16 chains, stitched by location from ``scan_in``
on the west edge to ``scan_out`` on the east edge. The two synchronizer flops
are the only flops outside the chains.

========================= ===========================================================
Item                      Value
========================= ===========================================================
chains                    16, chain i from ``scan_in[i]`` to ``scan_out[i]``
scan flops                18,042
chain length              1,128 flops on chains 0 to 9, 1,127 on chains 10 to 15
shift clock               10 ns (100 MHz) on ``clk``
``scan_en``               1 while shifting (mode ``shift``), held at 0 in mode ``func``
clock gates               pass the clock while ``scan_en`` is 1
========================= ===========================================================

Every stage inverts, because the scan flops have only an inverted output. A
chain of odd length (chains 10 to 15) therefore delivers its bits inverted at
``scan_out``. The chain lengths come from the scan shift simulation of the
fixed base's final netlist (``make scan-sim``), which passed on all 16 chains.
The fix stage put a delay cell in front of the SI pin of four scan flops for
hold; the cells do not invert.

Open items
----------

Neither revision has an open sign-off item (out build/signoff/full and
build/signoff/eco, SIGNOFF PASS, on commit ca19d69, and again with the
release bars). The change order has 4.82 ps of setup at SS, on the lane
result paths, after its whole-block route and its repair. The fix for the
rtl check's error in an earlier base run (one register where synthesis had
merged two) is in this netlist; the two runs of ``make signoff`` from an
empty build folder on it are still to do.
One row of the project's own stays in ``signoff/pending``:

================================================ ================================================
Pending item                                     Figure
================================================ ================================================
``lane_placement``                               lanes 10 to 110 um from their macro columns
                                                 (DR-29)
================================================ ================================================
