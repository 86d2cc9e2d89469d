POPPY ?= poppy
SIM_SEED ?= 1
SIM_TIMEOUT ?= 1200
CHECKS := $(BUILD)/checks
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
POPPY_SIM = timeout $(SIM_TIMEOUT) $(POPPY) sim --seed $(SIM_SEED) --threads $(THREADS) --build-threads $(THREADS)

# four-state reset of the top from X, through the bench's minimum-reset run
X_DIR ?= $(CHECKS)/reset_x
X_RTL ?= $(TOP_RTL)
X_RUN ?= +test=reset_min +seed=13 +period_ns=0.909
X_BENCH = rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_128x64.sv $(X_RTL) \
    tb/fsd_axis_checker.sv tb/fsd_apb_checker.sv tb/fsd_top_tb.sv tb/fsd_top_x_tb.sv
X_TEST_DIR := $(CHECKS)/reset_x_test
X_CUT := ^      rxv_credit <= 1'b0;$$

.PHONY: reset-x reset-x-test
reset-x:
	rm -rf $(X_DIR) && mkdir -p $(X_DIR)
	printf '%s\n' $(X_BENCH) > $(X_DIR)/files.f
	$(POPPY_SIM) -f $(X_DIR)/files.f --top fsd_top_x_tb $(X_RUN) > $(X_DIR)/sim.log 2>&1; \
	    status=$$?; grep -h '^X CHECK\|^BENCH' $(X_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^X CHECK PASS' $(X_DIR)/sim.log \
	        || ! grep -q '^BENCH PASS' $(X_DIR)/sim.log; then \
	        echo "reset-x: failed, simulator exit $$status, see $(X_DIR)/sim.log" >&2; exit 1; fi

# The same check on an engine whose rxv_credit register has lost its reset must fail.
reset-x-test:
	rm -rf $(X_TEST_DIR) && mkdir -p $(X_TEST_DIR)
	test "$$(grep -c "$(X_CUT)" rtl/fsd_engine_ctrl.sv)" = 1
	sed "/$(X_CUT)/d" rtl/fsd_engine_ctrl.sv > $(X_TEST_DIR)/fsd_engine_ctrl.sv
	if $(SUBMAKE) reset-x X_DIR=$(X_TEST_DIR)/run \
	        X_RTL="$(subst rtl/fsd_engine_ctrl.sv,$(X_TEST_DIR)/fsd_engine_ctrl.sv,$(TOP_RTL))"; then \
	    echo "reset-x-test: an rxv_credit without reset passed the check" >&2; exit 1; fi
	grep -q '^ERROR: .*X CHECK FAIL.*engine rxv_credit' $(X_TEST_DIR)/run/sim.log
	@echo "reset-x-test: the check fails on an rxv_credit without reset"

# scan shift through every chain of a placed netlist, against the stitch record
SCAN_ENGINE_NETLIST ?= $(BUILD)/engine/detail_place/fsd_engine.v
SCAN_ENGINE_STITCH ?= $(BUILD)/engine/scan_stitch/chains.txt
SCAN_ENGINE_DIR ?= $(CHECKS)/scan_engine
SCAN_TOP_NETLIST ?= $(BUILD)/top/detail_place/fsd_top.v
SCAN_TOP_STITCH ?= $(BUILD)/top/scan_stitch/chains.txt
SCAN_TOP_DIR ?= $(CHECKS)/scan_top
SCAN_TEST_DIR := $(CHECKS)/scan_test
SCAN_CUT_FLOP ?= 5000

# $(call scan_shift,folder,netlist,top,stitch record,options of scan_chains.py)
define scan_shift
rm -rf $(1) && mkdir -p $(1)
$(PYTHON) scripts/scan_chains.py prepare --netlist $(2) --top $(3) --stitch $(4) --out $(1) --all-flops $(5) \
    > $(1)/trace.txt; structure=$$?; cat $(1)/trace.txt; test -f $(1)/files.f || exit 1; \
    $(POPPY_SIM) -nospecify -f $(1)/files.f --top scan_tb > $(1)/sim.log 2>&1; \
    status=$$?; grep -h '^chain\|^SCAN' $(1)/sim.log; \
    if [ $$structure -ne 0 ] || [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(1)/sim.log; then \
        echo "scan shift of $(2) failed, chain trace exit $$structure, simulator exit $$status" >&2; exit 1; fi
endef

.PHONY: scan-engine scan-top scan-test
scan-engine:
	$(call scan_shift,$(SCAN_ENGINE_DIR),$(SCAN_ENGINE_NETLIST),fsd_engine,$(SCAN_ENGINE_STITCH),\
	    --model rtl/models/fakeram7_64x256.sv --model rtl/models/fakeram7_128x64.sv)

# the top with every engine netlist in place, so that each engine chain is
# shifted from the top's scan_in to its scan_out
scan-top:
	$(call scan_shift,$(SCAN_TOP_DIR),$(SCAN_TOP_NETLIST),fsd_top,$(SCAN_TOP_STITCH),\
	    --block fsd_engine $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_STITCH) \
	    --model rtl/models/fakeram7_64x256.sv --model rtl/models/fakeram7_128x64.sv)

# One engine chain cut in the middle must fail the shift.
scan-test:
	rm -rf $(SCAN_TEST_DIR) && mkdir -p $(SCAN_TEST_DIR)
	$(PYTHON) scripts/scan_chains.py cut $(SCAN_ENGINE_NETLIST) $(SCAN_TEST_DIR)/fsd_engine.v --flop $(SCAN_CUT_FLOP)
	if $(SUBMAKE) scan-engine SCAN_ENGINE_NETLIST=$(SCAN_TEST_DIR)/fsd_engine.v \
	        SCAN_ENGINE_DIR=$(SCAN_TEST_DIR)/run; then \
	    echo "scan-test: a cut chain passed the scan shift" >&2; exit 1; fi
	grep -q '^SCAN FAIL: 1 of' $(SCAN_TEST_DIR)/run/sim.log
	@echo "scan-test: the scan shift fails on a cut chain"

# An engine chain's input tied low at the top, and two of an engine's scan
# inputs swapped there, must each fail the top's shift.
SCAN_TOP_TEST_DIR := $(CHECKS)/scan_top_test
SCAN_TOP_CUT ?= --instance 2 --bit 1

.PHONY: scan-top-test
scan-top-test:
	rm -rf $(SCAN_TOP_TEST_DIR) && mkdir -p $(SCAN_TOP_TEST_DIR)
	for change in cut swap; do \
	    $(PYTHON) scripts/scan_chains.py cut-block $(SCAN_TOP_NETLIST) $(SCAN_TOP_TEST_DIR)/fsd_top_$$change.v \
	        --top fsd_top --block fsd_engine $(SCAN_TOP_CUT) $$([ $$change = swap ] && echo --swap) || exit 1; \
	    if $(SUBMAKE) scan-top SCAN_TOP_NETLIST=$(SCAN_TOP_TEST_DIR)/fsd_top_$$change.v \
	            SCAN_TOP_DIR=$(SCAN_TOP_TEST_DIR)/$$change; then \
	        echo "scan-top-test: the top's shift passed with an engine chain's input $$change" >&2; exit 1; fi; \
	done
	grep -q '^SCAN FAIL: 1 of' $(SCAN_TOP_TEST_DIR)/cut/sim.log
	grep -q '^SCAN FAIL: 2 of' $(SCAN_TOP_TEST_DIR)/swap/sim.log
	@echo "scan-top-test: the top's shift fails on an engine chain cut and on two swapped"

.PHONY: sim-checks
sim-checks: reset-x reset-x-test scan-engine scan-top scan-test scan-top-test
