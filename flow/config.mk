# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = cancan_cre
export DESIGN_NICKNAME = cancan_cre
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(REPO)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# The stock full-adder map (FAx1, HAxp5) gives slow carry chains at this clock, so adders come from Yosys's own map.
export ADDER_MAP_FILE =

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
-include $(WORK_HOME)/floorplan.mk
# The ECO corridor spans the west half of the core from its south edge up to this height (um), with no cell under
# it. Its M4 and M6 tracks are held from ECO_CORRIDOR_STRIP above the south edge, where the base's pt_out pin
# accesses lie, to the height that gives 600 free tracks: 8.00 to 25.75 um above the die's edge, under the
# blockages' top at 26.08 um. At a height of 30 um the legalizer, which moves a cell at most 100 rows (27 um), could
# not place 9 pt_out port buffers from their pins at the south edge to the band's top.
export ECO_CORRIDOR_HEIGHT = 25
export ECO_CORRIDOR_STRIP = 8
export POST_FLOORPLAN_TCL = $(REPO)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(REPO)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(REPO)/flow/macros.tcl
export PDN_TCL = $(REPO)/flow/pdn.tcl
export POST_PDN_TCL = $(REPO)/flow/corridor.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Flops have places only after the timing-driven global placement, since all pins are placed beforehand.
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(REPO)/flow/place_repair.tcl
# After detailed routing, slews on the scan-enable and clock-gate enable trees reached 0.371 ns, 16% over the
# limit that the global-route repair had met, so the placement and global-route repairs aim 20% under it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CTS
export PRE_CTS_TCL = $(REPO)/flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO)/flow/post_cts.tcl
# A leaf buffer standing further than this (um) outside its registers' box is moved to their middle.
export CTS_LEAF_REACH = 15
export CANCAN_FLOW_SDC = $(REPO)/constraints/flow.sdc
# The macro inputs need 50 ps of hold at both corners, and timing inside a larger design reads a few ps worse.
export HOLD_SLACK_MARGIN = 10

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/pre_grt.tcl
# The global-route repair runs in the hook, so that hold repair may use the HB delay cells.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(REPO)/flow/post_grt.tcl
# The stock arguments of detailed routing (the platform sets none of the optional ones), with the router's markers
# written after every iteration rather than every fifth: the rebuilt base left 39,957 markers after its first
# iteration and took 3 hours in all, and its first iterations' markers show where that time goes.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# REPAIR
# Margins of the repair on the extracted routed database. The flow's extracted slack equalled sign-off's on the
# signoff route. A cell is swapped to a slower flavour for hold only where its setup slack exceeds the guard (ps).
export REPAIR_SETUP_MARGIN = 5
export REPAIR_HOLD_MARGIN = 5
export REPAIR_HOLD_SETUP_GUARD = 40
# Clock-pin slew reported against this target at the slow corner (ps). The limit is 60 ps at the typical corner,
# and the slews of long leaf wires differ by only 3% between the two corners.
export REPAIR_CLOCK_SLEW = 54

# FINISH
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/final_rc.tcl

# FIX
# The last fixes on the routed base (flow/fix.tcl). Times in ps, reach in um.
# Hold: endpoints under this margin at FF get a delay cell in front of their pin.
export FIX_HOLD_MARGIN = 2
export FIX_HOLD_CELL = HB1xp67_ASAP7_75t_R
# Register clock pins over this slew at the slow corner (the limit is 60 ps at the typical corner, which reads
# about 3% lower on long leaf wires), and the reach within which a pin may move to another leaf of its clock.
export FIX_CLOCK_SLEW = 56
export FIX_CLOCK_REACH = 30
# Port registers further than this from the mean clock arrival of all port registers at the slow corner, with the
# SDC's late derate of 5% on it, and the reach within which such a register's clock pin may move to another leaf of
# its clock. The limit is 62.5 ps without derates; on the closure route this measure read u_passthrough/first_valid
# 65.3 ps from the mean without derates where sign-off read 72.0, hence the margin.
export FIX_PORT_SKEW = 52
export FIX_PORT_REACH = 80
# Height in um of the strip along the south edge that the corridor's obstructions give up to the base's pt_out pin
# accesses. The floorplan's obstructions now start at ECO_CORRIDOR_STRIP (8 um), so this only guards a base whose
# obstructions reach lower (the closure route's reached the edge).
export FIX_CORRIDOR_STRIP = 8
# Ports whose nets are routed again, for markers at their pin accesses that the router left (none in this run).
export FIX_REROUTE_PORTS =

# ECO
# Slew and capacitance margins (%) of the change order's repair on its placement estimates. The moved pt_out nets,
# repaired without a margin on the fixed base, came out up to 26% over the limit once routed (0.403 ns at SS).
export ECO_SLEW_MARGIN = 30
export ECO_CAP_MARGIN = 20
# Last iteration of the change order's detailed route (flow/eco_plain.tcl), as in the base's route.
export ECO_PLAIN_END_ITER = 64
# ECOREPAIR
# Margins of the change order's flavour repair on its extracted routed database (flow/eco_repair.tcl), with
# the change order's budgets, in ps. Its whole-block route took the base's setup at SS from +5.46 to +0.071 ps.
export ECO_REPAIR_SETUP_MARGIN = 3
export ECO_REPAIR_HOLD_MARGIN = 5
export ECO_REPAIR_HOLD_SETUP_GUARD = 40
