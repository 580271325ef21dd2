Synthesis with SLVT allowed
===========================

The first full synthesis of ``cancan_cre`` ran with ``ASAP7_USE_VT = LVT RVT SLVT``, an empty adder map and
``SYNTH_ARGS = -noabc``. ABC picked SLVT cells wherever they were fastest, before any placement had shown which paths
need them.

=========== ========= =========
Vt          cells     share
=========== ========= =========
LVT         18,083    23.6%
RVT         38,387    50.1%
SLVT        20,098    26.2%
=========== ========= =========

The specification limits SLVT to 25% of the cells, so the netlist was over the limit before placement added a
single buffer. Synthesis now runs with ``*_ASAP7_75t_SL`` in its don't-use list (the Makefile adds it to the
synthesis stage only). The SLVT libraries stay loaded from the floorplan on, and the timing repair after placement
swaps cells to SLVT only on paths that fail. In the first placement that left 0.2% SLVT cells (see the first
placement record).

The two syntheses ran on slightly different RTL, since the lanes and the rewrite stage changed in between, so
their areas (10,166 and 10,323 um2 of cells) do not measure the cost of leaving SLVT out.
