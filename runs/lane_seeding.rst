Lane seeding
============

The plan puts lanes 2p and 2p+1 west of accumulator column p. Global placement leaves each lane as one compact
block 10 to 110 um from its column (run record Lane placement, DR-29), and slice regions diverge in this placer.
We tried placing the lanes into their slices by script after global placement and legalizing the result, and
judged every trial at placement against the main build's own placement.

All trials started from the main build's ``3_3_place_gp.odb`` (main at 9d05463, timing-driven global placement
and scan stitch done) with the slow Liberty only, the platform's ``setRC.tcl`` and ``2_floorplan.sdc``. The
legalization was the flow's own (``detailed_placement``, ``improve_placement``, ``optimize_mirroring``). Timing
is setup at SS on placement parasitics with ideal clocks. HPWL is summed over signal nets from pin centres.

Slice boxes
-----------

``flow/lane_seed.tcl`` takes the strip in front of column p, from the 2 um row halo at the back of column p-1 to
the 7 um of halo and pin keep-out before column p, over the height of the column (y 14.1 to 182.4). Slice 0 gets
a strip of the same width. That leaves 12.7 um by 84 um for each lane, since the two lanes of a slice take the
south and north halves (whichever global placement left further south goes south). Every macro of the column
has the pins of both lanes interleaved on its west edge, so each lane reaches all four banks from either half.

At about 800 um2 a lane fills its half of the strip to 75%, against 60% for the whole core.

Trials
------

Linear seed. Each lane's coordinates were scaled from its 1st to 99th percentile box into its half of the strip.
The lane's dense core landed in a few microns, and the legalizer moved cells 4.7 um on average (31.1 um at
most), doubled the wirelength and took 16 minutes::

    total displacement     556575.8 u
    average displacement        4.7 u
    original HPWL          750252.7 u
    legalized HPWL        1485670.4 u

Rank seed. A cell's rank among its lane's cells in x and in y gives its place across the box, so each lane fills
its box evenly and keeps its cells' order along both axes. Legalization moved cells 1.6 um on average in 6
minutes, and all but 87 of the 57,908 lane cells stayed west of their own column and within 30 um of it. This is
the method in the script.

Transposed rank seed. Lanes wider than tall after global placement (six of eight) were transposed, so that their
long axis runs along the strip. This was worse than the plain rank seed in timing and wirelength.

Held lanes. With the seeded lanes made FIRM, a second global placement was to move the other cells out of the
strips. ``global_placement -incremental`` does nothing once every instance is placed::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

With ``-skip_initial_place -density 0.70`` instead, the overflow stalled at 0.62 and the placer diverged after
2,080 iterations (GPL-0305), as the slice regions did.

Repair. The rank seed was repaired as the flow repairs a placement (``repair_design``, legalization,
``repair_timing -setup -repair_tns 100``, legalization) for comparison with the flow's placement. The flow
repairs with both corners loaded, and we loaded the slow one only.

Results
-------

Lanes off their slice counts lane cells east of their own column or more than 30 um west of it.

======================== ========== ========== ========= ============ ========= ============ ===============
Placement                WNS (ps)   TNS (ps)   failing   HPWL (um)    util.     lanes off    mean displ.
                                               endpoints                        their slice  (um)
======================== ========== ========== ========= ============ ========= ============ ===============
flow, repaired            -0.70       -0.81       2        789,153     52%        45,463     
flow, legalized only      -149.6      -8,186      146      781,019     52%        45,432     0.2
linear seed               -511.5     -85,308      359    1,031,851     52%         4,332     4.7
rank seed                 -283.4     -42,591      338      887,049     52%            87     1.6
transposed rank seed      -350.6     -52,529      481      906,301     52%            87     1.7
rank seed, repaired        -43.8        -889       74      906,628     53%           174     
======================== ========== ========== ========= ============ ========= ============ ===============

Every legalized placement passed ``check_placement``. Before legalization the rank seed read -285.0 ps and
872,043 um, so its loss is in the seed itself, not in the legalizer.

The repair had far more to do than the flow's. ``repair_design`` added 366 buffers on 203 nets (flow 35 on 16),
and ``repair_timing`` started from -263.3 ps on 315 endpoints (flow -53.3 ps on 100) and resized 1,365 cells, 1,173
of them by threshold voltage (flow 63). It reached +0.07 ps, and the legalization after it took that to -43.8 ps.

Cause
-----

Two kinds of path lose. Before repair the worst path of the transposed seed runs from the slot table's
``issue_dtype[0]`` to lane 5's ``x1_sticky_limit[7]``, and its two broadcast nets (71 and 61 fF) with the gate
after them take 485 ps. The slot table still sits at x 10 to 113 um, and its signals now reach eight lanes spread
over 100 um by 168 um. Repair buffers such nets. After repair the worst path is a lane's own accumulate loop
(lane 3, ``result[25]`` to ``result[24]``). Global placement builds a lane in 30 to 60 um by 25 to 45 um (10th to
90th percentile), and a 12.7 um strip stretches it to 84 um, so the one-cycle loop gets longer wires.
The egress unit did not move (x 94 to 178 um), and it is now legalized around the strips.

The worst paths point at the width of the strips, which is too narrow for a lane at its own shape. Keeping the
lanes beside their columns costs about 43 ps at placement after repair, against the 100 ps or so that the present
placement loses at global routing (DR-29). That trade was not measured, so the script is not in the flow. It
would run in ``POST_GLOBAL_PLACE_TCL`` ahead of ``flow/scan_stitch.tcl``, so that the chains follow the new
places.

Commands
--------

::

    openroad -exit -threads 4 run.tcl
    # run.tcl: slow Liberty, read_db 3_3_place_gp.odb, read_sdc 2_floorplan.sdc, setRC.tcl, then
    source flow/lane_seed.tcl
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    improve_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    report_wns
    report_tns

Not checked
-----------

- Global routing of any trial, so the gain at global route that the seed is for is not known.
- Hold, the fast corner, and the SLVT share after the repair's 1,173 threshold swaps.
- A lane strip that takes the 5 um keep-out in front of the pins, or wider slices. Either gives the lanes a
  shape closer to their own, and both change the floorplan.
- The egress unit, which stays in the middle of the slices.
- The scan chains, which were stitched before the lanes moved.
