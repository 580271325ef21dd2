First clock tree and route
==========================

This run took the database of the second placement through the clock tree and into global routing. That
placement was synthesized from the RTL before commit 4d2021c. The two classifier fixes of
4d2021c and f386975 landed while it ran, so a plain ``make final`` would have started again from synthesis. The
run was made with ``make -o build/flow/stamps/place.done final`` instead, and its netlist matches neither commit's
RTL exactly. The next full run on the current RTL needs no such option.

Clock tree
----------

The tree builder took the 126 clock gates as one branch and the 826 ungated registers as another::

    [INFO CTS-0098] Clock net "clk"          Sinks 126   Leaf buffers 32   Path depth 4 - 4
    [INFO CTS-0098] Clock net "clk_regs"     Sinks 826   Leaf buffers 58   Path depth 3 - 4

It placed 2,107 clock buffers (BUFx12f). The macro clock pins stayed on their gates, as described in the record
of the macro clock trials.

Setup repair after the tree closed the 266 failing endpoints, which were mostly slot-table clock gate enables
(the gates are clocked about 100 ps ahead of the flops they feed) and the lane X2 loop::

       0* |   0 |   0 |  0 | 0 | 0 | +0.0% | -133.292 | -2256.3 | -8612.7 | 266 | u_slot_table/g_entry\[7\].u_gate/u_icg/ENA
    final |   2 | 195 | 64 | 0 | 3 | +0.0% |    0.101 |     0.0 |     0.0 |   0 | g_lane\[6\].u_lane/result\[7\]$_DFF_P_/D

Hold repair did not converge. It started from 11,527 failing endpoints at -99.5 ps, inserted 12,576 BUFx2
buffers in 23 minutes and stopped with 3,444 endpoints still failing::

        0 |  0 |     0 | 0 | +0.0% | -99.485 | -123248.344 | u_slot_table/g_entry[27].ctx[1]$_DFF_P_/SI
    final |  0 | 12576 | 0 | +3.8% | -73.994 |  -38226.746 | u_slot_table/g_entry[27].ctx[1]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Of the endpoints left, 2,570 were scan inputs (SI) and 853 data inputs, mostly ingress port registers, and 21
were table macro data inputs. The worst paths show why. The ingress port registers hang on the ungated branch and
are clocked about 140 ps after the ingress buffer entries that feed their scan inputs, and 97 ps after the mean
arrival that the input budgets count from::

    298.0  298.0   clock network delay (propagated)     launch, u_ingress/g_entry[0].data[201]
     31.2  385.8 v hold37037/Y (BUFx2_ASAP7_75t_R)
    436.3  436.3   clock network delay (propagated)     capture, u_ingress/port_data[201]
                   -69.2   slack (VIOLATED)              slow corner

Such a path needs 80 ps or more of added delay, and BUFx2 is the slowest buffer that the don't-use list leaves.
The HB delay cells are barred by the platform's ``*xp*`` pattern. A hold-only repair of the same database with the
HB cells freed went from -73.8 ps to +9.4 ps in 5,610 iterations with 5,771 more cells.

Fix
---

``flow/post_cts.tcl`` frees the HB cells before its repair. The global-route stage sets the don't-use list again
before its own repair, so that repair is skipped (``SKIP_INCREMENTAL_REPAIR``) and ``flow/post_grt.tcl`` runs the
same steps with the HB cells free. This run was stopped during global routing and restarted from the saved tree
(``-o`` on the tree's stamp as well), so its tree stage still holds the 12,576 BUFx2 and the hold repair with the
HB cells ran at global routing only.

A tree built with ``-balance_levels`` on the same placement gave the same branches and the same port-register
arrivals, so the branch skew is left for a later run.

Figures
-------

================================ ================== ================== ==================
Figure                           placed             after the tree     global route
================================ ================== ================== ==================
Setup WNS at SS                  +28.3 ps (ideal)   +0.10 ps           -311.2 ps
Setup TNS                        0                  0                  -37,610 ps
Hold WNS                         -13.5 ps (ideal)   -73.8 ps
Standard cells                   105,866            121,998
Cell area                        15,089 um2         16,707 um2
Global-route overflow            0                                     0 (30.3% usage)
================================ ================== ================== ==================

The global-route column is read before the repair in ``flow/post_grt.tcl``. That repair took the lane X2
loop from -311 ps to -55 ps in its first 950 iterations, and then stalled at -52.3 ps on the read address of the
accumulator macros (``g_bank[1].u_bank/g_column[3].u_ram/u_macro/raddr_in``), with a TNS of -12.9 ns after 38
minutes. The lanes' cells do not stay in their slices beside the macro columns (lane 0 at x 35 to 74 um, lane 4 at
x 165 to 223 um, 10th to 90th percentile), and a few of each lane's cells sit far outside those boxes.

Clock arrivals at the port registers and macros
-----------------------------------------------

``tools/clock_report.tcl`` on the tree's database (``4_1_cts.odb``), one corner a session, propagated clocks with
the derates off and parasitics estimated from placement. Figures in ps; "worst off" is the largest distance from
the group's mean::

    corner SS
    group                      pins      min     mean      max     skew  worst off
    input port registers        885    205.4    231.0    271.5     66.1       40.5
    output port registers       869    199.3    201.6    271.4     72.1       69.9
    port registers             1754    199.3    216.4    271.5     72.2       55.1
    macro clock pins             35    167.3    235.2    252.2     84.9       68.0

    corner FF
    port registers             1754    118.3    129.1    163.7     45.3       34.5
    macro clock pins             35     97.7    137.7    147.9     50.2       40.0

The port registers lie within 55.1 ps of their mean at SS, inside sign-off's 62.5 ps (5% of the period), but
with no derate and no extracted wire; the hold paths above, timed with the 5% derates, put the ingress port
registers 97 ps after the mean. The three table macros are clocked 41 to 49 ps before the port-register mean and
the accumulator macros 21 to 36 ps after it at SS.

Not checked
-----------

The run was stopped during the global-route setup repair, still at -52.3 ps after about 40 minutes, so hold after
the global-route repair, detailed routing, DRC, extraction, GDS, the views and sign-off did not run.

Cells exclude taps and tie cells, and the cell area excludes macros and taps.
