# SCAN SHIFT SIMULATION
# Each level's stitched netlist shifts from X, without timing. Logs go to build/scan.
.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-fault

SCAN := build/scan
SCAN_LANE_DB ?= build/ecc_lane/final.odb
SCAN_LANE_CHAINS ?= build/ecc_lane/scan_chains.txt
SCAN_TOP_DB ?= build/top/6_detail_place.odb
SCAN_TOP_CHAINS ?= build/top/scan_chains.txt
SCAN_KIT_MODELS := $(sort $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_WALK := tests/scan/chain_walk.py tests/scan/netlist.py
SCAN_BENCH := tests/scan/shift_check.sv
SCAN_THREADS := 4

scan-shift: scan-shift-lane scan-shift-top

# SIMULATION COPIES
# Fill, tap and decap cells have no function and no model. The kit's models are RVT only, and an LVT or SLVT
# cell has the function of the RVT cell of the same name, so every cell is read as its RVT version.
scan_sim_copy = grep -vE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $(1) > $(2).cells \
	&& sed -E 's/^( *[A-Za-z0-9]+)_ASAP7_75t_S?L /\1_ASAP7_75t_R /' $(2).cells > $(2) && rm $(2).cells

# Source list: $(call scan_file_list,OUT,SOURCES)
scan_file_list = printf '%s\n' $(2) $(foreach model,$(SCAN_KIT_MODELS),'-v $(model)') > $(1)

# Simulation and its exit status: $(call scan_shift_sim,DIR,BENCH,TIME_LIMIT_S)
define scan_shift_sim
	$(if $(netlist_sim),,$(error netlist_sim, the simulator's netlist run, is not defined in tools/tools.mk))
	$(if $(SCAN_KIT_MODELS),,$(error no ASAP7 RVT cell models under FLOW_HOME))
	@start=$$(date +%s); status=0; \
	timeout $(3) $(call netlist_sim,$(1)/files.f,$(2),$(SCAN_THREADS),+expect=$(1)/expect.txt) > $(1)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status; \
	grep -o 'scan_shift: .*' $(1)/sim.log || true; \
	echo "scan_shift: $(1) simulated in $$(( $$(date +%s) - start )) s, exit status $$status"
endef

# LANE
$(SCAN)/lane/ecc_lane.v: $(SCAN_LANE_DB)
	@mkdir -p $(@D)
	$(call scan_sim_copy,$(SCAN_LANE_DB:.odb=.v),$@)

$(SCAN)/lane/expect.txt: $(SCAN)/lane/ecc_lane.v $(SCAN_LANE_CHAINS) $(SCAN_WALK)
	python3 tests/scan/chain_walk.py --netlist $< --top ecc_lane --chains $(SCAN_LANE_CHAINS) --out $@ \
		> $(@D)/walk.log || { tail -5 $(@D)/walk.log; exit 1; }

$(SCAN)/lane/files.f: $(SCAN)/lane/ecc_lane.v
	$(call scan_file_list,$@,$(SCAN_BENCH) tests/scan/lane_shift_tb.sv $<)

scan-shift-lane: $(SCAN)/lane/files.f $(SCAN)/lane/expect.txt $(SCAN_BENCH) tests/scan/lane_shift_tb.sv
	$(call scan_shift_sim,$(SCAN)/lane,lane_shift_tb,600)
	@[ "$$(cat $(SCAN)/lane/status)" = 0 ] && grep -q '^scan_shift: PASS 16 chains' $(SCAN)/lane/sim.log \
		|| { echo "scan-shift-lane: FAIL, see $(SCAN)/lane/sim.log"; exit 1; }

# TOP
# The lanes' chains are listed in the lane's chain list, which the top's chains 0 to 127 follow in groups of 16.
$(SCAN)/top/pinto_ecc.v: $(SCAN_TOP_DB)
	@mkdir -p $(@D)
	$(call scan_sim_copy,$(SCAN_TOP_DB:.odb=.v),$@)

$(SCAN)/top/expect.txt: $(SCAN)/top/pinto_ecc.v $(SCAN)/lane/ecc_lane.v $(SCAN_TOP_CHAINS) $(SCAN_LANE_CHAINS) $(SCAN_WALK)
	python3 tests/scan/chain_walk.py --netlist $(SCAN)/lane/ecc_lane.v --netlist $< --top pinto_ecc \
		--chains $(SCAN_TOP_CHAINS) --lane-chains $(SCAN_LANE_CHAINS) --lanes 8 --out $@ \
		> $(@D)/walk.log || { tail -5 $(@D)/walk.log; exit 1; }

$(SCAN)/top/files.f: $(SCAN)/top/pinto_ecc.v $(SCAN)/lane/ecc_lane.v
	$(call scan_file_list,$@,$(SCAN_BENCH) tests/scan/top_shift_tb.sv $(SCAN)/lane/ecc_lane.v $< \
		rtl/models/fakeregfile_128x64.v)

scan-shift-top: $(SCAN)/top/files.f $(SCAN)/top/expect.txt $(SCAN_BENCH) tests/scan/top_shift_tb.sv
	$(call scan_shift_sim,$(SCAN)/top,top_shift_tb,1800)
	@[ "$$(cat $(SCAN)/top/status)" = 0 ] && grep -q '^scan_shift: PASS 140 chains' $(SCAN)/top/sim.log \
		|| { echo "scan-shift-top: FAIL, see $(SCAN)/top/sim.log"; exit 1; }

# FAULT CASE
# A copy of the lane with three broken chains: one skips a flop, one has a flop without a clock, and one has
# a flop more than listed. The target passes only if the simulation fails exactly these three, each for its
# own reason, and reaches its verdict.
SCAN_SHORT_CHAIN := 3
SCAN_UNCLOCKED_CHAIN := 9
SCAN_LONG_CHAIN := 12

$(SCAN)/fault/broken.v: $(SCAN_LANE_DB) $(SCAN_LANE_CHAINS) tests/scan/break_chain.py
	@mkdir -p $(@D)
	python3 tests/scan/break_chain.py --netlist $(SCAN_LANE_DB:.odb=.v) --chains $(SCAN_LANE_CHAINS) \
		--skip $(SCAN_SHORT_CHAIN):700 --unclock $(SCAN_UNCLOCKED_CHAIN):700 --extra $(SCAN_LONG_CHAIN):800 --out $@

$(SCAN)/fault/ecc_lane.v: $(SCAN)/fault/broken.v
	$(call scan_sim_copy,$<,$@)

$(SCAN)/fault/expect.txt: $(SCAN)/fault/ecc_lane.v $(SCAN_LANE_CHAINS) $(SCAN_WALK)
	python3 tests/scan/chain_walk.py --netlist $< --top ecc_lane --chains $(SCAN_LANE_CHAINS) --out $@ \
		> $(@D)/walk.log || { tail -5 $(@D)/walk.log; exit 1; }

$(SCAN)/fault/files.f: $(SCAN)/fault/ecc_lane.v
	$(call scan_file_list,$@,$(SCAN_BENCH) tests/scan/lane_shift_tb.sv $<)

scan-shift-fault: $(SCAN)/fault/files.f $(SCAN)/fault/expect.txt $(SCAN_BENCH) tests/scan/lane_shift_tb.sv
	$(call scan_shift_sim,$(SCAN)/fault,lane_shift_tb,600)
	@log=$(SCAN)/fault/sim.log; status=$$(cat $(SCAN)/fault/status); \
	listed() { awk -v chain=$$1 '$$1 == "chain" && $$2 == chain { print $$6 }' $(SCAN_LANE_CHAINS); }; \
	short=$$(listed $(SCAN_SHORT_CHAIN)); unclocked=$$(listed $(SCAN_UNCLOCKED_CHAIN)); long=$$(listed $(SCAN_LONG_CHAIN)); \
	[ "$$status" != 0 ] && [ "$$status" != 124 ] \
	&& grep -q "^scan_shift: chain $(SCAN_SHORT_CHAIN) length $$((short - 1)) listed $$short FAIL ([0-9]* of [0-9]* compared bits differ)" $$log \
	&& grep -q "^scan_shift: chain $(SCAN_UNCLOCKED_CHAIN) length none listed $$unclocked FAIL ([0-9]* of [0-9]* compared bits unknown)" $$log \
	&& grep -q "^scan_shift: chain $(SCAN_LONG_CHAIN) length $$((long + 1)) listed $$long FAIL ([0-9]* of [0-9]* compared bits differ)" $$log \
	&& grep -q '^scan_shift: FAIL 3 of 16 chains' $$log \
	&& echo "scan-shift-fault: PASS, the simulation fails the three broken chains and no other" \
	|| { echo "scan-shift-fault: FAIL, the simulation did not report the broken chains as expected, see $$log"; exit 1; }
