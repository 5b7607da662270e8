BUILD ?= $(abspath ../build/model)
PYTHON ?= python3
RUMUR ?= rumur
CC ?= gcc
VERILATOR ?= verilator
THREADS ?= 2
LIMIT ?= 300
FAULT ?= 0

RTL_COMMON := $(abspath ../rtl/common)
MESSAGES_FAULTS := 1 2 3 4 5
PIPELINE_FAULTS := 1 2 3 4 5 6
TRANSACTION_FAULTS := copy broadcast merge writeback lock mask

.PHONY: all ecc transactions messages pipeline rtl faults

all: ecc transactions messages pipeline

# SELF-TESTS

ecc:
	@$(PYTHON) ecc.py --self-test

transactions:
	@$(PYTHON) transactions.py --self-test

# MODEL CHECKS
# FAULT=n replaces the model's FAULT constant to break one rule; a run past LIMIT seconds fails.

define model_check
	@mkdir -p $(BUILD)/$(1)-$(FAULT)
	@sed 's/^\(  FAULT: \)0;/\1$(FAULT);/' murphi/$(1).m > $(BUILD)/$(1)-$(FAULT)/$(1).m
	@grep -q '^  FAULT: $(FAULT);' $(BUILD)/$(1)-$(FAULT)/$(1).m \
	  || { echo "$(1): FAIL, no FAULT constant to set"; exit 1; }
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(2) \
	  --output $(BUILD)/$(1)-$(FAULT)/$(1).c $(BUILD)/$(1)-$(FAULT)/$(1).m
	@$(CC) -O2 -mcx16 -pthread -o $(BUILD)/$(1)-$(FAULT)/$(1) $(BUILD)/$(1)-$(FAULT)/$(1).c
	@log=$(BUILD)/$(1)-$(FAULT)/$(1).log; \
	start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1)-$(FAULT)/$(1) > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ -z "$$states" ] || ! grep -q 'No error found' $$log; then \
	  reason=$$(sed -n '/error trace for the error/{n;n;p;q}' $$log | sed 's/^[[:space:]]*//'); \
	  echo "$(1): FAIL, $${reason:-exit status $$status} (see $$log)"; exit 1; \
	fi; \
	echo "$(1): PASS, $$states states in $$seconds s"
endef

messages:
	$(call model_check,messages,stuck)

pipeline:
	$(call model_check,pipeline,stuttering)

# RTL CODE AGAINST THE REFERENCE CODE

rtl:
	@mkdir -p $(BUILD)/ecc_rtl
	@$(PYTHON) ecc.py --vectors $(BUILD)/ecc_rtl/ecc_vectors.hex $(if $(filter-out 0,$(FAULT)),--fault) > /dev/null
	@$(VERILATOR) --binary -j $(THREADS) --Mdir $(BUILD)/ecc_rtl/obj -I$(RTL_COMMON) --top-module ecc_rtl_tb \
	  ecc_rtl_tb.v $(RTL_COMMON)/ecc_encode64.v $(RTL_COMMON)/ecc_correct64.v > $(BUILD)/ecc_rtl/build.log 2>&1 \
	  || { echo "rtl: FAIL, testbench did not build (see $(BUILD)/ecc_rtl/build.log)"; exit 1; }
	@cd $(BUILD)/ecc_rtl && ./obj/Vecc_rtl_tb > run.log 2>&1; status=$$?; \
	grep -m1 'ecc rtl compare' run.log || echo "ecc rtl compare: FAIL, no verdict"; \
	grep -q 'ecc rtl compare: PASS' run.log && [ $$status -eq 0 ]

# EVERY CHECK ABOVE MUST FAIL ON A BROKEN RULE

faults:
	@failures=0; \
	expect_failure() { \
	  if out=$$("$$@" 2>&1); then echo "NOT CAUGHT: $$*"; failures=$$((failures + 1)); \
	  else echo "caught: $$* -> $$(echo "$$out" | grep -v "^make" | tail -n 1)"; fi; \
	}; \
	expect_failure $(PYTHON) ecc.py --self-test --fault; \
	for fault in $(TRANSACTION_FAULTS); do expect_failure $(PYTHON) transactions.py --self-test --fault $$fault; done; \
	for fault in $(MESSAGES_FAULTS); do expect_failure $(MAKE) --no-print-directory messages FAULT=$$fault; done; \
	for fault in $(PIPELINE_FAULTS); do expect_failure $(MAKE) --no-print-directory pipeline FAULT=$$fault; done; \
	expect_failure $(MAKE) --no-print-directory rtl FAULT=1; \
	echo "faults: $$failures not caught"; \
	[ $$failures -eq 0 ]
