export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include flow/top.mk
-include tb/bench.mk

.PHONY: all lane lane-synth lane-gpl lane-place lane-views lane-image lane-equiv lane-early model

all: lane
.DEFAULT_GOAL := all

include tests/scan/scan.mk
include tests/formal/formal.mk
include flow/flat.mk

model:
	$(MAKE) -C model

# ECC LANE
LANE := build/ecc_lane
LANE_RTL := $(sort $(wildcard rtl/common/*.v rtl/lane/*.v))
LANE_HEADERS := $(wildcard rtl/common/*.vh)
LANE_FUNC_SDC := constraints/ecc_lane.func.sdc
LANE_SHIFT_SDC := constraints/ecc_lane.shift.sdc
LANE_CAPTURE_SDC := constraints/ecc_lane.capture.sdc
FLOW_COMMON := flow/common/setup.tcl flow/common/parasitics.tcl tools/router.tcl
LANE_ENV := LANE_OUT=$(LANE) LANE_NETLIST=$(LANE)/synth.v LANE_SDC=$(LANE_FUNC_SDC) LANE_CAPTURE_SDC=$(LANE_CAPTURE_SDC)

lane: lane-place lane-gds lane-views lane-image
lane-synth: $(LANE)/synth.v
lane-gpl: $(LANE)/5_global_place.odb
lane-place: $(LANE)/6_detail_place.odb
lane-views: $(LANE)/views/ecc_lane.lef $(foreach corner,SS TT FF,$(LANE)/views/ecc_lane_$(corner).lib)
lane-image: $(LANE)/6_detail_place.png
lane-equiv: $(LANE)/equiv/pass

$(LANE)/synth.v: $(LANE_RTL) $(LANE_HEADERS) $(LANE_FUNC_SDC) tools/synth_lane.tcl
	@mkdir -p $(LANE)/reports $(LANE)/logs
	rm -rf $(LANE)/stages
	$(call synth_lane,$(LANE),$(LANE_FUNC_SDC),$(LANE_RTL)) > $(LANE)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(LANE)/logs/1_synth.log; exit 1; }
	cat $(LANE)/reports/synth_summary.rpt

# One script per stage; each writes the database and a DEF of the same state.
$(LANE)/2_floorplan.odb $(LANE)/2_floorplan.def &: $(LANE)/synth.v $(LANE_FUNC_SDC) flow/lane/floorplan.tcl $(FLOW_COMMON)
	$(LANE_ENV) $(PNR) flow/lane/floorplan.tcl > $(LANE)/logs/2_floorplan.log 2>&1 || { tail -20 $(LANE)/logs/2_floorplan.log; exit 1; }

$(LANE)/3_power_grid.odb $(LANE)/3_power_grid.def &: $(LANE)/2_floorplan.odb flow/lane/power_grid.tcl $(FLOW_COMMON)
	$(LANE_ENV) $(PNR) flow/lane/power_grid.tcl > $(LANE)/logs/3_power_grid.log 2>&1 || { tail -20 $(LANE)/logs/3_power_grid.log; exit 1; }

$(LANE)/4_scan_swap.odb $(LANE)/4_scan_swap.def &: $(LANE)/3_power_grid.odb flow/lane/scan_swap.tcl flow/common/scan_swap.tcl $(FLOW_COMMON)
	$(LANE_ENV) $(PNR) flow/lane/scan_swap.tcl > $(LANE)/logs/4_scan_swap.log 2>&1 || { tail -20 $(LANE)/logs/4_scan_swap.log; exit 1; }

$(LANE)/5_global_place.odb $(LANE)/5_global_place.def $(LANE)/5_global_place.v &: $(LANE)/4_scan_swap.odb $(LANE_FUNC_SDC) \
		flow/lane/global_place.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl flow/common/report.tcl $(FLOW_COMMON)
	$(LANE_ENV) $(PNR) flow/lane/global_place.tcl > $(LANE)/logs/5_global_place.log 2>&1 || { tail -20 $(LANE)/logs/5_global_place.log; exit 1; }

$(LANE)/6_detail_place.odb $(LANE)/6_detail_place.def $(LANE)/6_detail_place.v &: $(LANE)/5_global_place.odb $(LANE_FUNC_SDC) \
		flow/lane/detail_place.tcl flow/common/checks.tcl flow/common/report.tcl $(FLOW_COMMON)
	$(LANE_ENV) $(PNR) flow/lane/detail_place.tcl > $(LANE)/logs/6_detail_place.log 2>&1 || { tail -20 $(LANE)/logs/6_detail_place.log; exit 1; }

# CLOCK TREE TO GDS
# These stages load the slow and fast corners together, so that hold is repaired where it binds.
.PHONY: lane-cts lane-route lane-gds
LANE_CORNERS := flow/common/corners.tcl flow/common/parasitics.tcl flow/common/checks.tcl flow/common/report.tcl
lane-cts: $(LANE)/7_clock_tree.odb
lane-route: $(LANE)/final.def
lane-gds: $(LANE)/final.gds $(LANE)/final.png

$(LANE)/7_clock_tree.odb $(LANE)/7_clock_tree.def $(LANE)/7_clock_tree.v &: $(LANE)/6_detail_place.odb $(LANE_FUNC_SDC) \
		flow/lane/clock_tree.tcl flow/common/clock_build.tcl flow/common/added_cells.tcl $(LANE_CORNERS)
	$(LANE_ENV) $(PNR) flow/lane/clock_tree.tcl > $(LANE)/logs/7_clock_tree.log 2>&1 || { tail -20 $(LANE)/logs/7_clock_tree.log; exit 1; }

# Hold in scan capture, in a session with the capture constraints alone.
$(LANE)/7_capture_hold.odb $(LANE)/7_capture_hold.def &: $(LANE)/7_clock_tree.odb $(LANE_CAPTURE_SDC) \
		flow/lane/capture_hold.tcl flow/common/added_cells.tcl $(LANE_CORNERS)
	$(LANE_ENV) $(PNR) flow/lane/capture_hold.tcl > $(LANE)/logs/7_capture_hold.log 2>&1 || { tail -20 $(LANE)/logs/7_capture_hold.log; exit 1; }

$(LANE)/8_global_route.odb $(LANE)/8_global_route.def &: $(LANE)/7_capture_hold.odb $(LANE_FUNC_SDC) \
		flow/lane/global_route.tcl flow/common/added_cells.tcl $(LANE_CORNERS)
	$(LANE_ENV) $(PNR) flow/lane/global_route.tcl > $(LANE)/logs/8_global_route.log 2>&1 || { tail -20 $(LANE)/logs/8_global_route.log; exit 1; }

$(LANE)/9_detail_route.odb $(LANE)/9_detail_route.def &: $(LANE)/8_global_route.odb $(LANE_FUNC_SDC) \
		flow/lane/detail_route.tcl flow/common/added_cells.tcl $(LANE_CORNERS)
	$(LANE_ENV) $(PNR) flow/lane/detail_route.tcl > $(LANE)/logs/9_detail_route.log 2>&1 || { tail -20 $(LANE)/logs/9_detail_route.log; exit 1; }

# The final database is the routed one with every row filled; its timing is read on extracted wires.
$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef &: $(LANE)/9_detail_route.odb $(LANE_FUNC_SDC) \
		flow/lane/final.tcl flow/common/clock_build.tcl flow/common/added_cells.tcl $(LANE_CORNERS)
	$(LANE_ENV) $(PNR) flow/lane/final.tcl > $(LANE)/logs/10_final.log 2>&1 || { tail -20 $(LANE)/logs/10_final.log; exit 1; }

# GDS
# KLayout streams the final DEF with the platform's layer map and merges in the cells' own layouts, which
# stay instances. The technology file names the LEFs relative to the DEF's folder.
ASAP7 := $(FLOW_HOME)/platforms/asap7
LANE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_CELL_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(LANE_LEFS) --reference-dir $(LANE)

$(LANE)/final.gds: $(LANE)/final.def $(LANE)/klayout.lyt
	klayout -zz -rd design_name=ecc_lane -rd in_def=$(LANE)/final.def -rd in_files="$(LANE_CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(LANE)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(LANE)/logs/11_gds.log 2>&1 || { tail -20 $(LANE)/logs/11_gds.log; exit 1; }

# The picture comes from OpenROAD's own viewer, read from the DEF.
$(LANE)/%.png: $(LANE)/%.def flow/common/image.tcl $(FLOW_COMMON)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_init -exit flow/common/image.tcl > $(LANE)/logs/image.log 2>&1 \
		|| { tail -20 $(LANE)/logs/image.log; exit 1; }

# VIEWS
# Liberty from an SDC without driving cells, one corner per session. The views come from the routed lane;
# LANE_VIEW_DB may name an earlier database of the same ports, such as the placed one. One view serves both
# modes, so the functional constraints are followed by the test arcs of constraints/ecc_lane.views.sdc.
LANE_VIEW_DB ?= $(LANE)/final.odb
LANE_VIEWS_SDC := constraints/ecc_lane.views.sdc
$(LANE)/views/ecc_lane.views.sdc: $(LANE_FUNC_SDC) $(LANE_VIEWS_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(LANE_FUNC_SDC) > $@
	cat $(LANE_VIEWS_SDC) >> $@

$(LANE)/views/ecc_lane_%.lib: $(LANE_VIEW_DB) $(LANE)/views/ecc_lane.views.sdc flow/lane/views.tcl $(FLOW_COMMON)
	$(LANE_ENV) VIEW_DB=$(LANE_VIEW_DB) VIEW_CORNER=$* VIEW_SDC=$(LANE)/views/ecc_lane.views.sdc $(PNR) flow/lane/views.tcl \
		> $(LANE)/logs/views_$*.log 2>&1 \
		|| { tail -20 $(LANE)/logs/views_$*.log; exit 1; }

$(LANE)/views/ecc_lane.lef: $(LANE_VIEW_DB) flow/lane/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(LANE_ENV) VIEW_DB=$(LANE_VIEW_DB) $(PNR) flow/lane/abstract.tcl > $(LANE)/logs/abstract.log 2>&1 || { tail -20 $(LANE)/logs/abstract.log; exit 1; }

# EQUIVALENCE
# The netlist after global placement (scan stitched, repaired) against the RTL, with the scan outputs off both.
$(LANE)/equiv/pass: $(LANE)/5_global_place.odb $(LANE_RTL) $(LANE_HEADERS) tools/equiv_lane.yaml flow/common/strip_scan_outputs.tcl
	rm -rf $(LANE)/equiv && mkdir -p $(LANE)/equiv/in
	$(call reference_lane,$(LANE)/equiv/in/reference.v,$(LANE_RTL)) > $(LANE)/equiv/reference.log 2>&1 \
		|| { tail -20 $(LANE)/equiv/reference.log; exit 1; }
	STRIP_DB=$(LANE)/5_global_place.odb STRIP_NETLIST=$(LANE)/equiv/in/netlist.v $(PNR) flow/common/strip_scan_outputs.tcl \
		> $(LANE)/equiv/strip.log 2>&1 || { tail -20 $(LANE)/equiv/strip.log; exit 1; }
	cp -r $(LANE)/stages $(LANE)/equiv/in/stages
	sed 's|@LIB_DIR@|$(FLOW_HOME)/platforms/asap7/lib/NLDM|g' tools/equiv_lane.yaml > $(LANE)/equiv/job.yaml
	$(call equiv_lane,$$(realpath $(LANE)/equiv)) || { tail -30 $(LANE)/equiv/equiv.log; exit 1; }
	touch $@

# EARLY SIGN-OFF ON THE PLACED LANE
lane-early: $(LANE)/6_detail_place.def
	signoff run signoff/ecc_lane.toml --early $<

# SIGN-OFF FROM A CLEAN CHECKOUT
# Both levels to GDS, the sign-off command on the lane and then on the top, whose levels check reads the lane's
# run, and the project's own checks on the routed levels. Every step runs whatever the one before it gave, and
# the target fails if any of them failed.
.PHONY: signoff signoff-scripts
signoff: lane top-gds top-views
	status=0; \
	signoff run signoff/ecc_lane.toml || status=1; \
	signoff run signoff/pinto_ecc.toml || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# Each staging bank pairs its SRAMs with their pins facing the logic between them.
TOP_MACRO_FACING := --macro-facing '.*g_macro\[[02]\]\.u_macro=E' --macro-facing '.*g_macro\[[13]\]\.u_macro=W'

signoff-scripts:
	status=0; \
	$(MAKE) scan-shift SCAN_TOP_DB=build/top/final.odb || status=1; \
	$(MAKE) -k flat-timing clock-report clock-report-lane || status=1; \
	$(MAKE) top-port-clocks || status=1; \
	python3 scripts/cell_mix.py --level ecc_lane --def $(LANE)/final.def || status=1; \
	python3 scripts/cell_mix.py --level pinto_ecc --def build/top/final.def --lef $(TOP_LANE_LEF) || status=1; \
	python3 scripts/check_floorplan.py --level ecc_lane --def $(LANE)/final.def --settings flow/lane/floorplan.tcl \
		|| status=1; \
	python3 scripts/check_floorplan.py --level pinto_ecc --def build/top/final.def --lef $(TOP_LANE_LEF) \
		--settings flow/top/global_route.tcl --halo 1.0 $(TOP_MACRO_FACING) || status=1; \
	python3 scripts/test_checks.py --four-state || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Each area adds its targets to CHECK_TARGETS in its own include; the lane adds its flow through global
# placement with the flow checks, the equivalence proof of that netlist, and the early sign-off run.
CHECK_TARGETS += lane-gpl lane-equiv lane-early

# SIGN-OFF FRONT END
# The lock, the design descriptions, the bench with its line and branch coverage, and its mutants; each run gets
# its own output folder, since a run empties it first. The lane is tested where it stands in the block, so its
# bench and coverage are the block's.
.PHONY: front front-top front-lane
front: front-top front-lane
front-top:
	signoff run signoff/pinto_ecc.toml --only lock,design,bench,coverage,mutants --out build/signoff/pinto_ecc.front
front-lane:
	signoff run signoff/ecc_lane.toml --only lock,design,bench,coverage --out build/signoff/ecc_lane.front

# PROJECT CHECKS
# What sign-off does not measure: floorplan and scan rules, cell mix, the four-state reset simulation, each
# with its failing cases.
.PHONY: checks
checks: $(LANE)/6_detail_place.def
	python3 scripts/test_checks.py --four-state
	python3 scripts/check_floorplan.py --level ecc_lane --stage floorplan --def $(LANE)/4_scan_swap.def --settings flow/lane/floorplan.tcl
	python3 scripts/check_floorplan.py --level ecc_lane --def $(LANE)/6_detail_place.def --settings flow/lane/floorplan.tcl
	python3 scripts/cell_mix.py --level ecc_lane --def $(LANE)/6_detail_place.def
	python3 scripts/check_shift_enable.py --def $(LANE)/6_detail_place.def

# EARLY SIGN-OFF ON THE TOP'S NETLIST
# CI neither routes the lane nor places the top. The top's constraints are judged on its synthesized netlist,
# built against views of the placed lane where no views of the routed lane exist yet.
.PHONY: top-early-synth
top-early-synth: $(LANE)/6_detail_place.odb
	$(MAKE) lane-views build/top/synth.v LANE_VIEW_DB=$(LANE)/6_detail_place.odb
	signoff run signoff/pinto_ecc.toml --early build/top/synth.v --out build/signoff/pinto_ecc.early_synth

# SCAN SHIFT ON THE PLACED LANE
# CI does not route the lane, so its shift simulation and the broken-chain case run on the placed netlist,
# whose chains are already stitched.
.PHONY: scan-placed
scan-placed: $(LANE)/6_detail_place.odb
	$(MAKE) scan-shift-lane scan-shift-fault SCAN=build/scan/placed SCAN_LANE_DB=$(LANE)/6_detail_place.odb

CHECK_TARGETS += front checks top-early-synth scan-placed
.PHONY: check
check: $(CHECK_TARGETS)
