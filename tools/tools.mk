# Team tools: synthesis, place and route, simulation, equivalence. The rest of the build names only these variables.
THREADS ?= 4
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -exit
SIM := poppy
EQUIV := eqcheck

# Lane synthesis: $(call synth_lane,OUT_DIR,SDC,RTL_FILES)
synth_lane = $(SYNTH) tools/synth_lane.tcl $(1) $(2) $(3)

# Reference for the equivalence check, without the scan outputs that stitching adds: $(call reference_lane,FILE,RTL_FILES)
reference_lane = $(SYNTH) ref --top ecc_lane -I rtl/common \
	$(foreach lib,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
	OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib)) --remove-port scan_out \
	--threads $(THREADS) --findings $(1).findings -o $(1) $(2)

# Equivalence job, run in its own real folder with the inputs in in/ below it; only exit 0 passes
equiv_lane = (cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1)

# Netlist simulation from X with the kit's cell models and no timing: $(call netlist_sim,FILE_LIST,TOP,THREADS,PLUSARGS)
netlist_sim = $(SIM) sim -f $(1) --top $(2) --threads $(3) --timescale 1ns/1ps -nospecify $(4)
