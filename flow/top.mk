# TOP
# The lanes enter as hard macros through their views. TOP_LANE_LEF and TOP_LANE_LIB may point at other views
# of the same ports, such as an outline abstract while the lane is not yet placed.
.PHONY: top top-synth top-floorplan top-gpl top-place top-image top-early

TOP := build/top
TOP_RTL := $(sort $(wildcard rtl/common/*.v rtl/top/*.v))
TOP_FUNC_SDC := constraints/pinto_ecc.func.sdc
TOP_SHIFT_SDC := constraints/pinto_ecc.shift.sdc
TOP_LANE_LEF ?= build/ecc_lane/views/ecc_lane.lef
TOP_LANE_LIB ?= build/ecc_lane/views/ecc_lane_SS.lib
TOP_COMMON := flow/common/setup.tcl flow/common/parasitics.tcl flow/top/macros.tcl
TOP_ENV := TOP_OUT=$(TOP) TOP_NETLIST=$(TOP)/synth.v TOP_SDC=$(TOP_FUNC_SDC) \
	TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB=$(TOP_LANE_LIB)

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

# EARLY SIGN-OFF ON THE PLACED TOP
top-early: $(TOP)/6_detail_place.def
	signoff run signoff/pinto_ecc.toml --early $<
