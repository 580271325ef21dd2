Macro clocks at the clock tree
==============================

Design review DR-8 asks for the macro clock pins to hang on the register tree rather than on a tree of their own.
We built the tree twice on the database of the first placement, with the tree wires estimated on M5 and BUFx12f as
the only tree buffer, and measured the clock arrival at every register and macro clock pin with the functional
constraints re-read on the built tree.

Every macro clock pin in this design is driven by a clock gate that drives macros only: one read and one write gate
for each accumulator bank, and one gate for the three table macros. The tree builder puts the 115 clock gates of
the design on one branch and the 925 ungated registers on another::

    [INFO CTS-0011]  Clock net "clk" for macros has 115 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 925 sinks.

It builds the small trees below each gate first and balances each gate with its own subtree's delay.

Pins taken off for the build
----------------------------

In the first build the 35 macro clock pins were taken off their gated nets before ``clock_tree_synthesis`` and put
back after it, the usual cure where macros share a net with registers. The nine gates then had no
sinks, so they were balanced as plain sinks, and each drove four macros across the die directly::

    macro clock pins, SS    762 to 949 ps, slew 1,056 to 1,108 ps
    registers, SS           299 to 383 ps, mean 344 ps

Gates left in place
-------------------

In the second build the pins stayed on their nets. Each gate got a tree of one or two BUFx12f levels, and the macros
were clocked among the flops at both corners:

================================ ================ ================
Clock arrival (ps)               SS               FF
================================ ================ ================
Registers, min / mean / max      310 / 349 / 406  188 / 213 / 245
Accumulator macro pins           338 to 386       204 to 241
Table macro pins                 321 to 354       208 to 238
================================ ================ ================

``flow/pre_cts.tcl`` therefore keeps the pins on their gates, and stops the run if a macro clock pin is ever driven
by anything but a clock gate or shares its net with a register.

Repair after the tree
---------------------

On the second build, ``flow/post_cts.tcl`` re-read the functional constraints with the port budgets taken from the
tree and repaired setup and hold at both corners with a hold margin of 10 ps. Setup went from -61.7 ps (216
endpoints, lane results and the enables of the slot-table clock gates) to +0.14 ps with 269 resized cells and 27
buffers. Hold went from -74.1 ps (1,816 endpoints) to +10.0 ps with 2,310 hold buffers. The worst hold endpoints
after repair are table macro data inputs, which need 50 ps of hold at every corner. The repair took 23 minutes
on 4 threads.

================================ ============ ============
Figure                           before       after repair
================================ ============ ============
Setup WNS at SS                  -61.7 ps     +0.14 ps
Setup TNS                        -3,202 ps    0
Hold WNS                         -74.1 ps     +10.0 ps
Hold endpoints failing           1,816        0
================================ ============ ============

Not checked
-----------

The figures use estimated parasitics from placement. The database predates the current RTL and the scan-chain
stitch, so they show the method and not the final timing. The SRAM timing rests on typical-only Liberty with a
10% derate and is an estimate.
