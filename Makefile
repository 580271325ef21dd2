FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
WORK := $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps
REPORTS := $(WORK)/reports/asap7/cancan_cre/base

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Thread counts are fixed so that every run repeats exactly. Detailed routing runs alone on 14 threads, with a swap
# file of 24 GB beside the machine's 47 GB: on 14 threads it peaked at 45.1 GB (signoff route) and at 49 GB, where
# the kernel stopped a run without swap (closure route); on 8 threads it took 40 to 44 GB and half as long again.
THREADS := 8
ROUTE_THREADS := 14
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(THREADS)

.PHONY: synth floorplan place place-ci cts grt route repair fix final views signoff ci
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
repair: $(STAMPS)/repair.done
fix: $(STAMPS)/fix.done
final: $(STAMPS)/gds.done

# STAGE INPUTS
# A stage is redone when the content of its inputs or of its sections of flow/config.mk changes.
SECTIONS_synth := DESIGN SYNTHESIS MACROS
INPUTS_synth = $(sort $(wildcard rtl/*.sv)) constraints/flow.sdc constraints/clock.sdc constraints/ports.sdc
SECTIONS_floorplan := CORNERS FLOORPLAN
INPUTS_floorplan = flow/floorplan_size.py flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
	flow/corridor.tcl
SECTIONS_place := PLACEMENT
INPUTS_place = flow/scan_stitch.tcl flow/place_repair.tcl flow/place_report.tcl flow/place_pictures.tcl \
	constraints/func.sdc
SECTIONS_cts := CTS
INPUTS_cts = flow/pre_cts.tcl flow/post_cts.tcl flow/clock_leaves.tcl
SECTIONS_grt := ROUTE
INPUTS_grt = flow/pre_grt.tcl flow/post_grt.tcl flow/clock_leaves.tcl flow/route_pictures.tcl
SECTIONS_route := ROUTE
INPUTS_route = flow/pre_grt.tcl flow/post_grt.tcl flow/clock_leaves.tcl
SECTIONS_repair := REPAIR
INPUTS_repair = flow/repair.tcl flow/repair_apply.tcl constraints/func.sdc constraints/clock.sdc constraints/ports.sdc
SECTIONS_final := FINISH
INPUTS_final = flow/final_rc.tcl

define sum_inputs
@mkdir -p $(@D)
@{ echo '$(DONT_USE)'; \
  awk -v sections='$(SECTIONS_$*)' 'BEGIN {split(sections, names, " "); for (i in names) wanted[names[i]] = 1} \
    /^# [A-Z]+$$/ {keep = ($$2 in wanted)} keep' flow/config.mk; \
  sha256sum $(INPUTS_$*); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	$(sum_inputs)

# SYNTHESIS
# SLVT is left to timing repair: synthesis with it gave 26% SLVT cells, over the 25% limit.
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL' do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# FLOORPLAN
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sum
	$(PYTHON) flow/floorplan_size.py --stat $(REPORTS)/synth_stat.txt --macro-dir $(FLOW_HOME)/platforms/asap7 \
	  --out $(WORK)/floorplan.mk
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	openroad -python -exit tools/power_sources.py $(WORK)/results/asap7/cancan_cre/base/2_floorplan.odb \
	  signoff/power_sources.toml
	touch $@

# PLACEMENT
$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sum
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_pictures.tcl RUN_LOG_NAME_STEM=3_place_pictures \
	  OPENROAD_CMD='openroad -gui -exit -threads 8'
	touch $@

# Through global placement only, for CI.
place-ci: $(STAMPS)/floorplan.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci:
	bash tools/ci.sh

# CLOCK TREE, ROUTING, FINISH
# The tree stage reports its metrics before the repair in its hook, and the global route's repeat the repair's own
# last lines. Each takes five minutes here, so both are skipped.
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sum
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' SKIP_REPORT_METRICS=1 do-cts
	touch $@

# The congestion map and the layout picture are taken between global and detailed routing.
# Global and detailed routing are stamped apart, so that detailed routing can restart from the saved global route.
$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/grt.sum
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' SKIP_REPORT_METRICS=1 do-5_1_grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_pictures.tcl RUN_LOG_NAME_STEM=5_1_grt_pictures \
	  OPENROAD_CMD='openroad -gui -exit -threads 8'
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done $(STAMPS)/route.sum
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The repair reads the routed database before fill and writes the one that the finish stage reads, so it can be
# run again on its own. It swaps threshold-voltage flavours only and leaves every wire as routed: the swaps are
# chosen on extracted parasitics and applied in a second session that loads only the database.
$(STAMPS)/repair.done: $(STAMPS)/route.done $(STAMPS)/repair.sum
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_apply.tcl RUN_LOG_NAME_STEM=5_5_repair_apply
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_5_repair.odb
	touch $@

# The last fixes on the routed base (flow/fix.tcl): hold, slew, clock-pin slew, port skew and the corridor's
# notches, edited on the repair's database and timed on its extracted parasitics. The changed nets are routed as
# the change order's are, with every other net held, in up to three passes (flow/eco_route.tcl), and the routed
# database with fill is written as 5_route.odb for the finish stage.
SECTIONS_fix := FIX
INPUTS_fix = flow/fix.tcl flow/eco_export.tcl flow/eco_guides.tcl flow/eco_route.tcl flow/eco_splice.tcl \
	flow/route_check.tcl tools/def_nets.py constraints/func.sdc constraints/clock.sdc constraints/ports.sdc
FIX_ROUTE := ROUTE_PLACED=5_6_fix_placed ROUTE_STEM=5_7_fix_route ROUTE_OUT=5_route.odb

# After a held-net route and its splice, the router's checker runs on the spliced database, where every net is
# regular again (flow/route_check.tcl, design review DR-39). The nets of its markers are released and routed again
# in up to two passes, then spliced, in up to two rounds; the second round's check only reports.
# Arguments: the flow command with its settings, the results folder, the route's stem, the logs' stem.
define check_rounds
for round in 1 2; do \
  check=$$((round * 3 + 1)); \
  $(1) ROUTE_CHECK_PASS=$$check ROUTE_CHECK_LAST=$$((round == 2)) run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl \
    RUN_LOG_NAME_STEM=$(4)_check$$round || exit 1; \
  [ -f $(2)/$(3)$$check.nets ] || break; \
  for pass in $$((check + 1)) $$((check + 2)); do \
    $(1) ECO_ROUTE_PASS=$$pass ECO_ROUTE_LAST=$$((pass == check + 2)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
      RUN_LOG_NAME_STEM=$(4)_recheck_route$$pass || exit 1; \
    [ -f $(2)/$(3)$$pass.nets ] || break; \
  done; \
  $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_splice.tcl RUN_LOG_NAME_STEM=$(4)_recheck_splice$$round || exit 1; \
done
endef

$(STAMPS)/fix.done: $(STAMPS)/repair.done $(STAMPS)/fix.sum
	cp $(RESULTS)/5_5_repair.odb $(RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/fix.tcl RUN_LOG_NAME_STEM=5_6_fix
	if [ "$$(cat $(RESULTS)/5_6_fix_changes.txt)" = 0 ]; then echo "FIX: nothing changed, the repair's route kept"; \
	else $(MAKE) --no-print-directory fix-route; fi
	touch $@

.PHONY: fix-route
fix-route:
	$(FIX_ROUTE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_export.tcl RUN_LOG_NAME_STEM=5_7_fix_export
	rm -f $(RESULTS)/5_7_fix_route*.nets $(RESULTS)/5_7_fix_route*.def
	for pass in 1 2 3; do \
	  $(FIX_ROUTE) ECO_ROUTE_PASS=$$pass ECO_ROUTE_LAST=$$([ $$pass = 3 ] && echo 1 || echo 0) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_7_fix_route$$pass || exit 1; \
	  [ -f $(RESULTS)/5_7_fix_route$$pass.nets ] || break; \
	done
	$(FIX_ROUTE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_splice.tcl RUN_LOG_NAME_STEM=5_8_fix_splice
	$(call check_rounds,$(FIX_ROUTE) $(ORFS),$(RESULTS),5_7_fix_route,5_8_fix)

$(STAMPS)/final.done: $(STAMPS)/fix.done $(STAMPS)/final.sum
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish
	touch $@

# The GDS is streamed from the final DEF by KLayout, which draws a wire's points as one path. The router's covered
# end stubs are dropped from the DEF first, so that the GDS holds the metal that the database holds (tools/def_stubs.py).
SECTIONS_gds :=
INPUTS_gds = tools/def_stubs.py

$(STAMPS)/gds.done: $(STAMPS)/final.done $(STAMPS)/gds.sum
	$(PYTHON) tools/def_stubs.py $(RESULTS)/6_final.def
	$(PYTHON) tools/def_stubs.py $(RESULTS)/6_final.def --check
	$(ORFS) do-gds
	touch $@

# The routed layout without supply nets, for the README.
.PHONY: picture
picture: $(STAMPS)/gds.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_picture.tcl RUN_LOG_NAME_STEM=6_final_picture \
	  OPENROAD_CMD='openroad -gui -exit -threads 8'
	convert $(REPORTS)/6_final_layout.png -colors 64 -strip runs/closure_route_layout.png

# OWN CHECKS
RESULTS := $(WORK)/results/asap7/cancan_cre/base
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,L R SL,$(NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
	$(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeregfile_128x64.lib

.PHONY: checks reset-sim vt-mix clock-report scan-sim floorplan-check
checks: reset-sim vt-mix clock-report scan-sim floorplan-check

reset-sim:
	$(PYTHON) tools/reset_sim.py

# A measurement for the run record, not a check: how often random port stimulus reaches a lane (runs/rtl_check.rst).
.PHONY: random-ports
random-ports:
	mkdir -p build/random-ports
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module random_ports -j 4 \
	  --Mdir build/random-ports tools/random_ports.sv rtl/*.sv tb/models/*.v -o random_ports > build/random-ports/build.log
	build/random-ports/random_ports | grep '^RANDOM PORTS'
	build/random-ports/random_ports +dst_match | grep '^RANDOM PORTS'

vt-mix: $(STAMPS)/final.done
	openroad -python -exit tools/check_vt.py $(RESULTS)/6_final.odb

floorplan-check: $(STAMPS)/final.done
	openroad -python -exit tools/check_floorplan.py --db $(RESULTS)/6_final.odb --synth-stat $(REPORTS)/synth_stat.txt \
	  --corridor-db $(RESULTS)/2_floorplan.odb --legalized
	openroad -python -exit tools/corridor_tracks.py $(RESULTS)/2_floorplan.odb $(RESULTS)/6_final.odb

clock-report: $(STAMPS)/final.done
	CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=SS \
	  CLOCK_LIBS='$(call corner_libs,SS)' openroad -exit -no_init -threads 4 tools/clock_report.tcl
	CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=FF \
	  CLOCK_LIBS='$(call corner_libs,FF)' openroad -exit -no_init -threads 4 tools/clock_report.tcl

scan-sim: $(STAMPS)/final.done
	$(PYTHON) tools/scan_shift.py $(RESULTS)/6_final.v --work build/scan

# ECO REVISION
# The change order is a script on the base's routed database, run in a flow folder of its own, and its detailed
# route a second session with only the database loaded. The flow's final report then extracts and writes the
# ECO's final database, and its GDS is streamed as the base's is.
ECO := $(CURDIR)/build/eco
ECO_STAMPS := $(ECO)/stamps
ECO_RESULTS := $(ECO)/results/asap7/cancan_cre/eco
ORFS_ECO = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO) FLOW_VARIANT=eco NUM_CORES=$(THREADS)
SECTIONS_eco_place := ROUTE ECO
INPUTS_eco_place = flow/eco.tcl constraints/eco.sdc
SECTIONS_eco := ROUTE ECO FINISH
INPUTS_eco = flow/eco_export.tcl flow/eco_guides.tcl flow/eco_plain.tcl flow/eco_splice.tcl tools/def_routed_diff.py \
	tools/def_nets.py flow/final_rc.tcl

$(ECO_STAMPS)/%.sum: FORCE
	$(sum_inputs)

.PHONY: eco eco-check
eco: $(ECO_STAMPS)/gds.done

# The change order's edits and placement, with the moved nets' wires removed (6_eco_placed.odb).
$(ECO_STAMPS)/eco_place.done: $(STAMPS)/final.done $(ECO_STAMPS)/eco_place.sum
	cp $(WORK)/floorplan.mk $(ECO)/floorplan.mk
	$(ORFS_ECO) DONT_USE_CELLS='$(DONT_USE)' ECO_BASE=$(RESULTS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco
	touch $@

# The detailed route of the change order (flow/eco_plain.tcl): a session with only the placed database, read from
# DEF, routes every net again from the guides (design review DR-39 and DR-41). The nets whose routing changed
# (tools/def_routed_diff.py) are carried back into the placed database, which keeps the module hierarchy
# (flow/eco_splice.tcl), then the flow's final report.
$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco_place.done $(ECO_STAMPS)/eco.sum
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_export.tcl RUN_LOG_NAME_STEM=6_eco_export
	rm -f $(ECO_RESULTS)/6_eco_plain* $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_spliced.odb
	$(ORFS_ECO) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_plain.tcl RUN_LOG_NAME_STEM=6_eco_plain
	$(PYTHON) tools/def_routed_diff.py $(ECO_RESULTS)/6_eco_placed.def $(ECO_RESULTS)/6_eco_plain_final.def \
	  --out $(ECO_RESULTS)/6_eco_plain_changed.txt
	$(ORFS_ECO) ROUTE_STEM=6_eco_plain run RUN_SCRIPT=$(CURDIR)/flow/eco_splice.tcl RUN_LOG_NAME_STEM=6_eco_splice
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) DONT_USE_CELLS='$(DONT_USE)' do-6_report
	touch $@

# The change order's flavour repair (flow/eco_repair.tcl, design review DR-42): swaps chosen on the extracted
# spliced database with the change order's budgets, applied in a session with only the database loaded, then the
# flow's final report again. The spliced database is kept as 6_1_spliced.odb, so that the stage can run again.
SECTIONS_eco_repair := ECOREPAIR
INPUTS_eco_repair = flow/eco_repair.tcl flow/eco_repair_apply.tcl constraints/func.sdc constraints/eco.sdc

$(ECO_STAMPS)/eco_repair.done: $(ECO_STAMPS)/eco.done $(ECO_STAMPS)/eco_repair.sum
	[ -f $(ECO_RESULTS)/6_1_spliced.odb ] || cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_spliced.odb
	$(ORFS_ECO) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_repair
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair_apply.tcl RUN_LOG_NAME_STEM=6_eco_repair_apply
	if [ -s $(ECO_RESULTS)/6_2_repair_swaps.txt ]; then $(ORFS_ECO) DONT_USE_CELLS='$(DONT_USE)' do-6_report; \
	else echo "ECO REPAIR: no swap, the change order's final report kept"; fi
	touch $@

$(ECO_STAMPS)/gds.done: $(ECO_STAMPS)/eco_repair.done $(ECO_STAMPS)/gds.sum
	$(PYTHON) tools/def_stubs.py $(ECO_RESULTS)/6_final.def
	$(PYTHON) tools/def_stubs.py $(ECO_RESULTS)/6_final.def --check
	$(ORFS_ECO) do-gds
	touch $@

# Flops, clock gates and macros in place, then the same check on a copy with one flop moved and one resized.
eco-check: $(ECO_STAMPS)/eco_repair.done
	openroad -python -exit tools/check_eco.py $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	openroad -python -exit tests/cases/break_eco.py $(ECO_RESULTS)/6_final.odb $(ECO)/broken.odb
	! openroad -python -exit tools/check_eco.py $(RESULTS)/6_final.odb $(ECO)/broken.odb

# Worst slack on the changed interfaces at both corners: the base with its budgets and with the new ones, and the ECO.
# Arguments: database, SPEF, SDCs, corner.
define port_slack
SLACK_DB=$(1) SLACK_SPEF=$(2) SLACK_SDC='$(3)' SLACK_CORNER=$(4) SLACK_LIBS='$(call corner_libs,$(4))' \
  openroad -exit -no_init -threads 4 tools/port_slack.tcl
endef

.PHONY: eco-slack
eco-slack: $(ECO_STAMPS)/eco_repair.done
	$(call port_slack,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,constraints/func.sdc,SS)
	$(call port_slack,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,constraints/func.sdc constraints/eco.sdc,SS)
	$(call port_slack,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,constraints/func.sdc constraints/eco.sdc,SS)
	$(call port_slack,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,constraints/func.sdc,FF)
	$(call port_slack,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,constraints/func.sdc constraints/eco.sdc,FF)
	$(call port_slack,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,constraints/func.sdc constraints/eco.sdc,FF)

# HAND-OFF VIEWS
# Each revision's views are named for it. Liberty comes from one session for each corner, since with both corners
# loaded the fast model takes the slow clock-to-output. The SDCs are written with the tree's reference pins
# resolved, and a delivered SDC that still sources a file fails the recipe, since it would not stand alone.
VIEWS := $(CURDIR)/build/views
VIEW_PORTS := in_valid in_data[0] in_data[255] in_credit eg_valid eg_data[0] eg_data[255] eg_credit \
	pt_in_valid pt_in_data[0] pt_out_valid pt_out_data[543]

# Arguments: flow command, results folder, view name, functional SDCs.
define write_views
mkdir -p $(VIEWS)
cp $(2)/6_final.gds $(VIEWS)/$(3).gds
cp $(2)/6_final.v $(VIEWS)/$(3).v
for corner in slow fast; do \
  cp $(2)/6_final.spef $(VIEWS)/$(3)_$$corner.spef || exit 1; \
  VIEWS=$(VIEWS) VIEW_NAME=$(3) VIEW_SDC='$(4)' VIEW_PORTS='$(VIEW_PORTS)' $(1) CORNERS=$$corner run \
    RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
done
VIEWS=$(VIEWS) VIEW_NAME=$(3) VIEW_MODE=func VIEW_SDC='$(4)' $(1) run RUN_SCRIPT=$(CURDIR)/flow/views_mode.tcl \
  RUN_LOG_NAME_STEM=7_views_func
VIEWS=$(VIEWS) VIEW_NAME=$(3) VIEW_MODE=shift VIEW_SDC=constraints/shift.sdc $(1) run \
  RUN_SCRIPT=$(CURDIR)/flow/views_mode.tcl RUN_LOG_NAME_STEM=7_views_shift
! grep -nE '(^|[;[{])[[:space:]]*source[[:space:]]' $(VIEWS)/$(3)_func.sdc $(VIEWS)/$(3)_shift.sdc
cd $(VIEWS) && ls -l $(3).gds $(3).v $(3).lef $(3)_slow.lib $(3)_fast.lib $(3)_slow.spef $(3)_fast.spef \
  $(3)_func.sdc $(3)_shift.sdc
endef

.PHONY: views views-base views-eco views-check
views: views-base views-eco

views-base: $(STAMPS)/gds.done
	$(call write_views,$(ORFS),$(RESULTS),cancan_cre,constraints/func.sdc)

# The ECO's functional SDC carries the change order's budgets.
views-eco: $(ECO_STAMPS)/gds.done
	$(call write_views,$(ORFS_ECO),$(ECO_RESULTS),cancan_cre_eco,constraints/func.sdc constraints/eco.sdc)

# Each Liberty and the LEF read back as a macro in a wrapper, against the block's own port arcs from the session
# that wrote the model.
views-check:
	for corner in slow fast; do \
	  VIEW_DIR=$(VIEWS) VIEW_NAME=cancan_cre VIEW_CORNER=$$corner VIEW_BLOCK_ARCS=$(REPORTS)/7_views_$${corner}_ports.txt \
	    VIEW_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    openroad -exit -no_init -threads 2 tools/views_readback.tcl || exit 1; \
	  VIEW_DIR=$(VIEWS) VIEW_NAME=cancan_cre_eco VIEW_CORNER=$$corner \
	    VIEW_BLOCK_ARCS=$(ECO)/reports/asap7/cancan_cre/eco/7_views_$${corner}_ports.txt \
	    VIEW_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    openroad -exit -no_init -threads 2 tools/views_readback.tcl || exit 1; \
	done

# SIGN-OFF
# Both revisions are built first, the change order alone, since its detailed route takes most of the machine's
# memory. Then both sign-off runs go side by side and record their figures in runs/signoff.csv, while the views and
# the own checks of both revisions run beside them. If both pass, each is run again with the release bars, which
# compare the figures with the record (signoff refuses --release with --record). The base is judged and the own
# checks run after a failed change-order build too, so that one run lists every miss. The runs' output is in
# build/signoff/*.log.
.PHONY: eco-vt-mix eco-scan-sim
signoff: $(STAMPS)/gds.done
	mkdir -p build/signoff
	status=0; eco=; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run signoff/cancan_cre.toml --record -j 6 --out build/signoff/full > build/signoff/full.log 2>&1 & base=$$!; \
	if [ $$status = 0 ]; then \
	  signoff run signoff/cancan_cre_eco.toml --record -j 6 --out build/signoff/eco > build/signoff/eco.log 2>&1 & \
	  eco=$$!; \
	fi; \
	$(MAKE) --no-print-directory -k views checks eco-check eco-slack eco-vt-mix eco-scan-sim || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	wait $$base || status=1; \
	if [ -n "$$eco" ]; then wait $$eco || status=1; else status=1; fi; \
	tail -n 3 build/signoff/full.log; [ -z "$$eco" ] || tail -n 3 build/signoff/eco.log; \
	if [ $$status = 0 ]; then \
	  signoff run signoff/cancan_cre.toml --release -j 6 --out build/signoff/full-release \
	    > build/signoff/full-release.log 2>&1 & base=$$!; \
	  signoff run signoff/cancan_cre_eco.toml --release -j 6 --out build/signoff/eco-release \
	    > build/signoff/eco-release.log 2>&1 || status=1; \
	  wait $$base || status=1; \
	  tail -n 1 build/signoff/full-release.log build/signoff/eco-release.log; \
	fi; \
	exit $$status

eco-vt-mix: $(ECO_STAMPS)/eco_repair.done
	openroad -python -exit tools/check_vt.py $(ECO_RESULTS)/6_final.odb

eco-scan-sim: $(ECO_STAMPS)/eco_repair.done
	$(PYTHON) tools/scan_shift.py $(ECO_RESULTS)/6_final.v --work build/scan-eco
