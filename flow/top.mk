# TOP
# The lanes enter as hard macros through their views. TOP_LANE_LEF and TOP_LANE_LIB may point at other views
# of the same ports, such as an outline abstract while the lane is not yet placed.
.PHONY: top top-synth top-floorplan top-gpl top-place top-image top-early top-cts top-route top-gds top-port-clocks

TOP := build/top
TOP_RTL := $(sort $(wildcard rtl/common/*.v rtl/top/*.v))
TOP_FUNC_SDC := constraints/pinto_ecc.func.sdc
TOP_SHIFT_SDC := constraints/pinto_ecc.shift.sdc
TOP_LANE_LEF ?= build/ecc_lane/views/ecc_lane.lef
TOP_LANE_LIB ?= build/ecc_lane/views/ecc_lane_SS.lib
TOP_COMMON := flow/common/setup.tcl flow/common/parasitics.tcl tools/router.tcl flow/top/macros.tcl
TOP_LANE_CLOCKS ?= build/ecc_lane/reports/final_clocks.rpt
TOP_ENV := TOP_OUT=$(TOP) TOP_NETLIST=$(TOP)/synth.v TOP_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB=$(TOP_LANE_LIB) TOP_LANE_CLOCKS=$(TOP_LANE_CLOCKS)

top: top-place top-image
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-gpl: $(TOP)/5_global_place.odb
top-place: $(TOP)/6_detail_place.odb
top-image: $(TOP)/6_detail_place.png

# Synthesis runs twice. A quick plan netlist gives the floorplan its macros and pins, and the netlist that the
# flow places is then built against that floorplan's wire lengths.
TOP_PLAN := $(TOP)/plan
TOP_SYNTH_INPUTS := $(TOP_RTL) $(wildcard rtl/common/*.vh) $(TOP_FUNC_SDC) $(TOP_LANE_LIB) $(TOP_LANE_LEF) tools/synth_top.tcl

$(TOP_PLAN)/synth.v: $(TOP_SYNTH_INPUTS)
	@mkdir -p $(TOP_PLAN)/reports $(TOP_PLAN)/logs
	rm -rf $(TOP_PLAN)/stages
	$(SYNTH) tools/synth_top.tcl $(TOP_PLAN) $(TOP_FUNC_SDC) $(TOP_LANE_LIB) $(TOP_LANE_LEF) - $(TOP_RTL) \
		> $(TOP_PLAN)/logs/1_synth.log 2>&1 || { tail -20 $(TOP_PLAN)/logs/1_synth.log; exit 1; }

$(TOP_PLAN)/2_floorplan.def: $(TOP_PLAN)/synth.v flow/top/floorplan.tcl $(TOP_COMMON)
	TOP_OUT=$(TOP_PLAN) TOP_NETLIST=$(TOP_PLAN)/synth.v TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB=$(TOP_LANE_LIB) \
		$(PNR) flow/top/floorplan.tcl > $(TOP_PLAN)/logs/2_floorplan.log 2>&1 || { tail -20 $(TOP_PLAN)/logs/2_floorplan.log; exit 1; }

$(TOP)/synth.v: $(TOP_SYNTH_INPUTS) $(TOP_PLAN)/2_floorplan.def
	@mkdir -p $(TOP)/reports $(TOP)/logs
	rm -rf $(TOP)/stages
	$(SYNTH) tools/synth_top.tcl $(TOP) $(TOP_FUNC_SDC) $(TOP_LANE_LIB) $(TOP_LANE_LEF) $(TOP_PLAN)/2_floorplan.def $(TOP_RTL) \
		> $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	cat $(TOP)/reports/synth_summary.rpt

# One script per stage; each writes the database and a DEF of the same state.
$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/synth.v $(TOP_LANE_LEF) flow/top/floorplan.tcl $(TOP_COMMON)
	$(TOP_ENV) $(PNR) flow/top/floorplan.tcl > $(TOP)/logs/2_floorplan.log 2>&1 || { tail -20 $(TOP)/logs/2_floorplan.log; exit 1; }

$(TOP)/3_power_grid.odb $(TOP)/3_power_grid.def &: $(TOP)/2_floorplan.odb flow/top/power_grid.tcl $(TOP_COMMON)
	$(TOP_ENV) $(PNR) flow/top/power_grid.tcl > $(TOP)/logs/3_power_grid.log 2>&1 || { tail -20 $(TOP)/logs/3_power_grid.log; exit 1; }

$(TOP)/4_scan_swap.odb $(TOP)/4_scan_swap.def &: $(TOP)/3_power_grid.odb flow/top/scan_swap.tcl flow/common/scan_swap.tcl $(TOP_COMMON)
	$(TOP_ENV) $(PNR) flow/top/scan_swap.tcl > $(TOP)/logs/4_scan_swap.log 2>&1 || { tail -20 $(TOP)/logs/4_scan_swap.log; exit 1; }

# Global placement stitches the scan chains, and stops the build on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
$(TOP)/5_global_place.odb $(TOP)/5_global_place.def &: $(TOP)/4_scan_swap.odb $(TOP_FUNC_SDC) flow/top/global_place.tcl \
		flow/common/scan_stitch.tcl flow/common/checks.tcl flow/common/report.tcl flow/top/report.tcl $(TOP_COMMON)
	$(TOP_ENV) $(PNR) flow/top/global_place.tcl > $(TOP)/logs/5_global_place.log 2>&1 || { tail -20 $(TOP)/logs/5_global_place.log; exit 1; }

$(TOP)/6_detail_place.odb $(TOP)/6_detail_place.def &: $(TOP)/5_global_place.odb $(TOP_FUNC_SDC) flow/top/detail_place.tcl \
		flow/common/checks.tcl flow/top/report.tcl $(TOP_COMMON)
	$(TOP_ENV) $(PNR) flow/top/detail_place.tcl > $(TOP)/logs/6_detail_place.log 2>&1 || { tail -20 $(TOP)/logs/6_detail_place.log; exit 1; }

# The picture comes from OpenROAD's own viewer, read from the DEF with the macros' abstracts.
$(TOP)/%.png: $(TOP)/%.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_LANE_LEF=$(TOP_LANE_LEF) IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_init -exit flow/top/image.tcl \
		> $(TOP)/logs/image.log 2>&1 || { tail -20 $(TOP)/logs/image.log; exit 1; }

# CLOCK TREE TO GDS
# These stages load the slow and fast corners together, with the lane's view of each. The clock tree
# balances the top's flops to the lanes' registers, whose delay behind their pin it takes from the routed
# lane's clock report.
TOP_CORNERS := flow/common/corners.tcl flow/top/macro_corners.tcl flow/common/parasitics.tcl flow/common/checks.tcl \
	flow/common/added_cells.tcl flow/top/added_cells.tcl flow/top/report.tcl flow/top/clock_report.tcl \
	$(foreach corner,SS FF,build/ecc_lane/views/ecc_lane_$(corner).lib)
top-cts: $(TOP)/7_clock_tree.odb
top-route: $(TOP)/final.def $(TOP)/reports/final_shift.rpt $(TOP)/reports/final_rcx.rpt
top-gds: $(TOP)/final.gds $(TOP)/final.png

$(TOP)/7_clock_tree.odb $(TOP)/7_clock_tree.def $(TOP)/7_clock_tree.v &: $(TOP)/6_detail_place.odb $(TOP_FUNC_SDC) \
		flow/top/clock_tree.tcl flow/top/clock_trunk.tcl flow/common/clock_build.tcl $(TOP_CORNERS) $(TOP_LANE_CLOCKS)
	$(TOP_ENV) $(PNR) flow/top/clock_tree.tcl > $(TOP)/logs/7_clock_tree.log 2>&1 || { tail -20 $(TOP)/logs/7_clock_tree.log; exit 1; }

$(TOP)/8_global_route.odb $(TOP)/8_global_route.def &: $(TOP)/7_clock_tree.odb $(TOP_FUNC_SDC) \
		flow/top/global_route.tcl flow/top/clock_trunk.tcl $(TOP_CORNERS) $(TOP_LANE_CLOCKS)
	$(TOP_ENV) $(PNR) flow/top/global_route.tcl > $(TOP)/logs/8_global_route.log 2>&1 || { tail -20 $(TOP)/logs/8_global_route.log; exit 1; }

$(TOP)/9_detail_route.odb $(TOP)/9_detail_route.def &: $(TOP)/8_global_route.odb $(TOP_FUNC_SDC) \
		flow/top/detail_route.tcl $(TOP_CORNERS)
	$(TOP_ENV) $(PNR) flow/top/detail_route.tcl > $(TOP)/logs/9_detail_route.log 2>&1 || { tail -20 $(TOP)/logs/9_detail_route.log; exit 1; }

# The router rests on the last violations of its first route, and its repair on extracted wires then keeps
# no round. The ECO stage routes again from another seed and repairs with every round that gains.
$(TOP)/9_eco.odb $(TOP)/9_eco.def &: $(TOP)/9_detail_route.odb $(TOP_FUNC_SDC) flow/top/eco.tcl $(TOP_CORNERS)
	$(TOP_ENV) $(PNR) flow/top/eco.tcl > $(TOP)/logs/9_eco.log 2>&1 || { tail -20 $(TOP)/logs/9_eco.log; exit 1; }

# OpenRCX extracts the routed layout in OpenROAD, from its DEF, and the hold ECO repairs setup and hold on
# that extraction, which reads the clock trunk slower than the router's own (design review DR-20).
TOP_RCX_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_LANE_LEF)
$(TOP)/%.rcx.spef: $(TOP)/%.def flow/common/extract_rcx.tcl $(TOP_LANE_LEF)
	RCX_MACRO_LEFS="$(TOP_RCX_LEFS)" RCX_DEF=$< RCX_SPEF=$@ openroad -no_init -threads $(THREADS) -exit \
		flow/common/extract_rcx.tcl > $(TOP)/logs/$*_rcx.log 2>&1 || { tail -20 $(TOP)/logs/$*_rcx.log; exit 1; }

$(TOP)/9_hold.odb $(TOP)/9_hold.def &: $(TOP)/9_eco.odb $(TOP)/9_eco.rcx.spef $(TOP_FUNC_SDC) flow/top/hold_eco.tcl \
		$(TOP_CORNERS)
	$(TOP_ENV) TOP_RCX_SPEF=$(TOP)/9_eco.rcx.spef $(PNR) flow/top/hold_eco.tcl > $(TOP)/logs/9_hold.log 2>&1 \
		|| { tail -20 $(TOP)/logs/9_hold.log; exit 1; }

# The setup ECO repairs, on OpenRCX's extraction of the routed hold ECO, what routing the hold buffers cost.
$(TOP)/9_setup.odb $(TOP)/9_setup.def &: $(TOP)/9_hold.odb $(TOP)/9_hold.rcx.spef $(TOP_FUNC_SDC) flow/top/setup_eco.tcl \
		flow/top/trim_hold.tcl $(TOP_CORNERS)
	$(TOP_ENV) TOP_RCX_SPEF=$(TOP)/9_hold.rcx.spef $(PNR) flow/top/setup_eco.tcl > $(TOP)/logs/9_setup.log 2>&1 \
		|| { tail -20 $(TOP)/logs/9_setup.log; exit 1; }

# The trim ECO steps down hold delay cells on paths that routing the setup ECO left below its setup margin.
$(TOP)/9_trim.odb $(TOP)/9_trim.def &: $(TOP)/9_setup.odb $(TOP)/9_setup.rcx.spef $(TOP_FUNC_SDC) flow/top/trim_eco.tcl \
		flow/top/trim_hold.tcl $(TOP_CORNERS)
	$(TOP_ENV) TOP_RCX_SPEF=$(TOP)/9_setup.rcx.spef $(PNR) flow/top/trim_eco.tcl > $(TOP)/logs/9_trim.log 2>&1 \
		|| { tail -20 $(TOP)/logs/9_trim.log; exit 1; }

# The route fix routes again, from the wires as they stand, where the ECO routes left violations.
$(TOP)/9_route_fix.odb $(TOP)/9_route_fix.def &: $(TOP)/9_trim.odb $(TOP_FUNC_SDC) flow/top/route_fix.tcl $(TOP_CORNERS)
	$(TOP_ENV) $(PNR) flow/top/route_fix.tcl > $(TOP)/logs/9_route_fix.log 2>&1 \
		|| { tail -20 $(TOP)/logs/9_route_fix.log; exit 1; }

# The final database is the routed one with every row filled; its timing is read on extracted wires.
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/9_route_fix.odb $(TOP_FUNC_SDC) \
		flow/top/final.tcl $(TOP_CORNERS)
	$(TOP_ENV) $(PNR) flow/top/final.tcl > $(TOP)/logs/10_final.log 2>&1 || { tail -20 $(TOP)/logs/10_final.log; exit 1; }

# The final layout's timing on OpenRCX's extraction, as the open timing tools read it.
$(TOP)/reports/final_rcx.rpt: $(TOP)/final.odb $(TOP)/final.rcx.spef $(TOP_FUNC_SDC) flow/top/final_rcx.tcl $(TOP_CORNERS)
	$(TOP_ENV) TOP_RCX_SPEF=$(TOP)/final.rcx.spef $(PNR) flow/top/final_rcx.tcl > $(TOP)/logs/10_final_rcx.log 2>&1 \
		|| { tail -20 $(TOP)/logs/10_final_rcx.log; exit 1; }

# PORT REGISTERS AND CLOCK SLEW
# The top's registers on controller and configuration port paths against the mean arrival that the port budgets
# count from, and the slew at every register and SRAM clock pin, one corner a session; the judge holds them to
# the specification's limits (make top-port-clocks).
$(TOP)/reports/ports_%.tsv: $(TOP)/final.odb $(TOP)/final.rcx.spef $(TOP_FUNC_SDC) flow/top/ports.tcl \
		flow/flat/measure.tcl flow/common/setup.tcl tools/router.tcl $(TOP_LANE_LIB)
	$(TOP_ENV) TOP_CORNER=$* TOP_RCX_SPEF=$(TOP)/final.rcx.spef $(PNR) flow/top/ports.tcl \
		> $(TOP)/logs/ports_$*.log 2>&1 || { tail -20 $(TOP)/logs/ports_$*.log; exit 1; }

top-port-clocks: $(foreach corner,SS TT FF,$(TOP)/reports/ports_$(corner).tsv)
	python3 scripts/port_clocks.py --report $(TOP)/reports/ports.rpt $^

# TEST WINDOW
# The mean scan_clk arrival that the tester's window counts from, at each corner (make top-scan-arrival).
.PHONY: top-scan-arrival
top-scan-arrival: $(foreach corner,SS TT FF,$(TOP)/reports/scan_arrival_$(corner).rpt)
	cat $^

$(TOP)/reports/scan_arrival_%.rpt: $(TOP)/final.odb $(TOP)/final.rcx.spef $(TOP_SHIFT_SDC) flow/top/scan_arrival.tcl \
		flow/common/setup.tcl $(TOP_LANE_LIB)
	$(TOP_ENV) TOP_CORNER=$* TOP_RCX_SPEF=$(TOP)/final.rcx.spef $(PNR) flow/top/scan_arrival.tcl \
		> $(TOP)/logs/scan_arrival_$*.log 2>&1 || { tail -20 $(TOP)/logs/scan_arrival_$*.log; exit 1; }

# The shift mode on the final layout, for the record; the flow repairs the functional mode only.
$(TOP)/reports/final_shift.rpt: $(TOP)/final.odb $(TOP_SHIFT_SDC) flow/top/shift_timing.tcl $(TOP_CORNERS)
	$(TOP_ENV) $(PNR) flow/top/shift_timing.tcl > $(TOP)/logs/10_shift_timing.log 2>&1 || { tail -20 $(TOP)/logs/10_shift_timing.log; exit 1; }

# VIEWS
# The hand-off views of the routed top, as the lane's are made: Liberty from the functional constraints without
# driving cells, one corner a session on OpenRCX's extraction, and an abstract that closes the top's layers.
.PHONY: top-views
TOP_VIEWS_SDC := $(TOP)/views/pinto_ecc.views.sdc
top-views: $(TOP)/views/pinto_ecc.lef $(foreach corner,SS TT FF,$(TOP)/views/pinto_ecc_$(corner).lib)

$(TOP_VIEWS_SDC): $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/views/pinto_ecc_%.lib: $(TOP)/final.odb $(TOP)/final.rcx.spef $(TOP_VIEWS_SDC) flow/top/views.tcl flow/common/setup.tcl \
		tools/router.tcl $(TOP_LANE_LIB)
	$(TOP_ENV) VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEWS_SDC) TOP_RCX_SPEF=$(TOP)/final.rcx.spef $(PNR) flow/top/views.tcl \
		> $(TOP)/logs/views_$*.log 2>&1 || { tail -20 $(TOP)/logs/views_$*.log; exit 1; }

$(TOP)/views/pinto_ecc.lef: $(TOP)/final.odb flow/top/abstract.tcl flow/common/setup.tcl
	$(TOP_ENV) $(PNR) flow/top/abstract.tcl > $(TOP)/logs/abstract.log 2>&1 || { tail -20 $(TOP)/logs/abstract.log; exit 1; }

# GDS
# As for the lane, KLayout streams the final DEF and merges in the cells' layouts and the routed lane's.
# The staging SRAM has an abstract only, so its cell stays empty.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_LANE_LEF)
TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LANE_GDS ?= build/ecc_lane/final.gds

$(TOP)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(TOP_LANE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(TOP_LEFS) --reference-dir $(TOP)

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/klayout.lyt $(TOP_LANE_GDS)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=pinto_ecc -rd in_def=$(TOP)/final.def \
		-rd in_files="$(TOP_CELL_GDS) $(TOP_LANE_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/11_gds.log 2>&1 || { tail -20 $(TOP)/logs/11_gds.log; exit 1; }

# EARLY SIGN-OFF ON THE PLACED TOP
top-early: $(TOP)/6_detail_place.def
	signoff run signoff/pinto_ecc.toml --early $<
