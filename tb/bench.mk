# TOP-LEVEL TESTBENCH
# make bench runs every test; make bench-NAME runs one. Logs go to build/tb.
BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj_dir/Vpinto_ecc_tb
BENCH_RTL := $(sort $(wildcard rtl/common/*.v rtl/lane/*.v rtl/top/*.v))
BENCH_SOURCES := $(shell cat tb/pinto_ecc_tb.f)
BENCH_PERIOD := 0.8889
BENCH_TESTS := workload ready_random backpressure reset_core reset_dfi collisions errors scrub \
	wrlat_change registers full model_cases

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_TESTS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_RTL) tb/pinto_ecc_tb.f
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pinto_ecc_tb \
		-Irtl/common -f tb/pinto_ecc_tb.f $(BENCH_RTL) --Mdir $(BENCH_DIR)/obj_dir \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-14s %s %6.1f s\n' $* $$verdict $$seconds | tee $(BENCH_DIR)/$*.result

bench: $(addprefix bench-,$(BENCH_TESTS))
	@cat $(addprefix $(BENCH_DIR)/,$(addsuffix .result,$(BENCH_TESTS))) > $(BENCH_DIR)/summary.txt
	@passed=$$(grep -c ' PASS ' $(BENCH_DIR)/summary.txt); failed=$$(grep -c ' FAIL ' $(BENCH_DIR)/summary.txt); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
