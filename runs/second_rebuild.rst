Second rebuild
==============

The build cache was lost with the machine again between sessions, so the base is built once more from synthesis
(``make route``, then ``make final``) on the flow of commit 4057757 and later. Synthesis, floorplan, placement,
the tree and global routing run on 8 threads and detailed routing on 14, as in the first rebuild (run record
Rebuild), with a 24 GB swap file beside the machine's 47 GB. Started at 03:14.

Changes in the run
------------------

Each change lies in a stage after global routing, except the router's markers, which only add reports, so the
stages up to global routing repeat the first rebuild's.

=================================== =============================================== ===============================
Miss of the rebuilt base (out       Change                                          Where
rebuild)
=================================== =============================================== ===============================
setup -0.124 ps at                  the register that launches an endpoint's worst  flow/repair.tcl
``g_lane[1].u_lane/result[15]``     path is a candidate of the repair's flavour
from ``x1_contribution[25]``        swaps too; other registers stay out
clock-pin slew 64.3 ps at TT at     a leaf whose outlying pins have no leaf of the  flow/fix.tcl
``u_ccu/peers[107]``, no other      same root within reach is split: its buffer is
``route_clk`` leaf within reach     cloned onto the same input net, next to the
                                    pins nearer the worst pin than the buffer
rtl: 207 registers unmatched behind ``[[retimed]]`` lists                           signoff/cancan_cre.toml,
the 8 merged                        ``g_lane*.u_lane.x1_exponent_next[0]``          signoff/cancan_cre_eco.toml
``x1_exponent_next[0]``
3 hours of detailed routing,        the router writes its markers after every       flow/config.mk
39,957 markers after the first      iteration (``-drc_report_iter_step 1``)
iteration
=================================== =============================================== ===============================

Equivalence with the merged registers listed
--------------------------------------------

The first rebuild's entry used ``?`` for the brackets, and the check takes only ``*`` as a wildcard, so it
matched no register. Two entries were tried with ``signoff run --only rtl`` on this rebuild's placed database
(3_place.odb, which holds the scan flops, their chains and the merged registers), in two runs side by side and
beside the tree stage:

============================================== ========= =====================================================
``[[retimed]]`` registers                       Out       Result
============================================== ========= =====================================================
``g_lane*.u_lane.x1_exponent_next[0]``          try_rtl_a PASS, 7 of 7 items, 335 s; 49 of 57,772 compare
                                                          points rest on 20,000 random cycles
``g_lane*.u_lane.x1_exponent_next``             try_rtl_b PASS, 7 of 7 items, 335 s; 50 points on random
                                                          cycles
============================================== ========= =====================================================

The points left to the random cycles are the 32 ``entry[289]`` and ``entry[319]`` bits of the release FIFO, 16
status-FIFO bits, and the communicator table's ``wd_in[59]`` (points.txt of out try_rtl_a). The narrower entry
(the bit alone) is the one in both configurations. A first try of each stopped at once on "each [[retimed]] needs
its reason", with "try" as the reason; the check wants a reason that says why. The check has not yet run on the
final netlist with the entry.

Scripted fixes tried on the tree database
-----------------------------------------

Both post-route changes were run once on this rebuild's tree database (4_cts.odb) with placement parasitics, in
scratch sessions that load the stage's procedures, to see that they run and act as meant; neither wrote a
database:

- flow/repair.tcl's setup swaps with a margin of -25 ps: 4 endpoints under it; ``u_comm_table/_2713_`` (AND3x1,
  RVT to LVT) took ``valid[186]`` from -35.0 to -7.9 ps, and the launching register
  ``u_ingress/read_pointer[0]`` (SDFHx1, LVT to SLVT), a register that the repair could not swap before, took
  ``valid[187]`` from -8.6 to +7.9 ps. Worst setup in that session went from -41.87 to -23.29 ps, and hold was
  unchanged (-55.54 ps). These are the scratch session's figures (sign-off SDC, no derating file loaded), not
  the tree stage's, whose report gave -4.95 ps.
- flow/fix.tcl's leaf split on ``clknet_leaf_16_u_ccu/route_clk``: 1 of its 8 pins (``u_ccu/peers[107]``) went
  to the clone at (16.28, 126.77) um; the leaf's worst clock-pin slew on placement estimates fell from 43.2 to
  19.8 ps; the moved pin's arrival was 472.0 ps against 465.2 ps for the pins left on the leaf.
