# FLAT TIMING AND CLOCK TREES
# The assembled block is timed as one design: the top's routed netlist with each lane's routed netlist in place
# of its view, each with its own parasitics, in one session for each mode and corner. The functional sessions
# also measure the clock trees. The lane timed alone gives its own trees and hold beside them.
.PHONY: flat-timing clock-report clock-report-lane clock-regions

FLAT := build/flat
FLAT_CORNERS := SS TT FF
FLAT_TOP_NETLIST ?= build/top/final.v
FLAT_LANE_NETLIST ?= build/ecc_lane/final.v
FLAT_LANE_SPEF ?= build/ecc_lane/final.spef
FLAT_LANE_DB ?= build/ecc_lane/final.odb
FLAT_COMMON := flow/flat/load.tcl flow/flat/measure.tcl flow/common/setup.tcl flow/common/checks.tcl flow/common/report.tcl

# The top's parasitics for one corner: $(call flat_top_spef,CORNER). The kit has one set of extraction rules, so
# one file serves every corner. It is OpenRCX's extraction of the final DEF, which reads the top's clock trunk
# as the open timing tools do (design review DR-20). Set it empty to time a top that is not yet routed, which the
# judge then fails for want of them.
flat_top_spef ?= build/top/final.rcx.spef

# NETLISTS
# Instances without connections (fill and taps) have no timing, and in the routed lane they are three cells in four.
# The netlists' names are kept in a file that changes only with them, so that a netlist named anew is taken up
# even where it is older than the copy.
$(FLAT)/netlists: flat-names
	@mkdir -p $(@D)
	@echo '$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)' | cmp -s - $@ || echo '$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)' > $@
flat-names:

$(FLAT)/pinto_ecc.v: $(FLAT_TOP_NETLIST) $(FLAT)/netlists
	sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $< > $@

$(FLAT)/ecc_lane.v: $(FLAT_LANE_NETLIST) $(FLAT)/netlists
	sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $< > $@

# SESSIONS
# $(call flat_session,MODE,CORNER,SESSION BEFORE). Each session holds the whole block, so each waits for the one
# before it, also under make -j.
define flat_session
$(FLAT)/$(1)_$(2).tsv $(FLAT)/$(1)_$(2).paths.rpt &: $(FLAT)/pinto_ecc.v $(FLAT)/ecc_lane.v $(FLAT_LANE_SPEF) \
		$(call flat_top_spef,$(2)) constraints/pinto_ecc.$(1).sdc flow/flat/lanes.$(1).sdc flow/flat/flat.tcl \
		$(FLAT_COMMON) | $(3)
	@mkdir -p $(FLAT)/logs
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT) FLAT_TOP_NETLIST=$(FLAT)/pinto_ecc.v \
		FLAT_LANE_NETLIST=$(FLAT)/ecc_lane.v FLAT_TOP_SOURCE=$(FLAT_TOP_NETLIST) FLAT_LANE_SOURCE=$(FLAT_LANE_NETLIST) \
		FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
		FLAT_SDC=constraints/pinto_ecc.$(1).sdc FLAT_LANE_SDC=flow/flat/lanes.$(1).sdc \
		$$(PNR) flow/flat/flat.tcl > $(FLAT)/logs/$(1)_$(2).log 2>&1 || { tail -20 $(FLAT)/logs/$(1)_$(2).log; exit 1; }
endef
$(eval $(call flat_session,func,SS,))
$(eval $(call flat_session,func,TT,$(FLAT)/func_SS.tsv))
$(eval $(call flat_session,func,FF,$(FLAT)/func_TT.tsv))
$(eval $(call flat_session,shift,SS,$(FLAT)/func_FF.tsv))
$(eval $(call flat_session,shift,TT,$(FLAT)/shift_SS.tsv))
$(eval $(call flat_session,shift,FF,$(FLAT)/shift_TT.tsv))

# REGIONS
# The top's registers by the trunk's gate copy that feeds them, with the copy's pads and the spread of arrivals
# at SS, which shows where the top's skew comes from.
$(FLAT)/regions_SS.tsv: $(FLAT)/pinto_ecc.v $(FLAT)/ecc_lane.v $(FLAT_LANE_SPEF) $(call flat_top_spef,SS) \
		constraints/pinto_ecc.func.sdc flow/flat/lanes.func.sdc flow/flat/regions.tcl $(FLAT_COMMON)
	@mkdir -p $(FLAT)/logs
	FLAT_CORNER=SS FLAT_OUT=$(FLAT) FLAT_TOP_NETLIST=$(FLAT)/pinto_ecc.v FLAT_LANE_NETLIST=$(FLAT)/ecc_lane.v \
		FLAT_TOP_SPEF=$(call flat_top_spef,SS) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
		FLAT_SDC=constraints/pinto_ecc.func.sdc FLAT_LANE_SDC=flow/flat/lanes.func.sdc \
		$(PNR) flow/flat/regions.tcl > $(FLAT)/logs/regions_SS.log 2>&1 || { tail -20 $(FLAT)/logs/regions_SS.log; exit 1; }

clock-regions: $(FLAT)/regions_SS.tsv
	cat $<

$(FLAT)/lane/func_%.tsv $(FLAT)/lane/func_%.paths.rpt &: $(FLAT_LANE_DB) $(FLAT_LANE_SPEF) \
		constraints/ecc_lane.func.sdc flow/flat/lane.tcl $(FLAT_COMMON)
	@mkdir -p $(FLAT)/logs
	FLAT_CORNER=$* FLAT_OUT=$(FLAT)/lane FLAT_LANE_DB=$(FLAT_LANE_DB) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
		FLAT_SDC=constraints/ecc_lane.func.sdc $(PNR) flow/flat/lane.tcl > $(FLAT)/logs/lane_func_$*.log 2>&1 \
		|| { tail -20 $(FLAT)/logs/lane_func_$*.log; exit 1; }

# JUDGES
# Each fails on a figure past its limit, and on a session, row or figure that is missing.
FLAT_LANE_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(FLAT)/lane/func_$(corner).tsv)
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).tsv))

flat-timing: $(FLAT_SESSIONS) $(FLAT_LANE_SESSIONS)
	python3 scripts/flat_report.py --report $(FLAT)/timing.rpt --tsv $(FLAT)/timing.tsv \
		$(foreach session,$(FLAT_LANE_SESSIONS),--alone $(session)) $(FLAT_SESSIONS)

clock-report: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/func_$(corner).tsv)
	python3 scripts/clock_report.py --level flat --report $(FLAT)/clocks.rpt --tsv $(FLAT)/clocks.tsv $^

clock-report-lane: $(FLAT_LANE_SESSIONS)
	python3 scripts/clock_report.py --level lane --report $(FLAT)/lane/clocks.rpt --tsv $(FLAT)/lane/clocks.tsv $^
