BUILD := build
PYTHON ?= python3

RTL_PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
ENGINE_RTL = $(RTL_PACKAGES) $(addprefix rtl/,fsd_engine.sv fsd_tile_buffer.sv fsd_engine_ctrl.sv \
    fsd_expander.sv fsd_descent_stage.sv fsd_list_llr.sv fsd_sram_64x256.sv fsd_sram_128x64.sv \
    fsd_clock_gate.sv)
TOP_RTL = $(ENGINE_RTL) $(addprefix rtl/,fsd_top.sv fsd_stream_in.sv fsd_deal.sv fsd_merge.sv \
    fsd_apb_regs.sv fsd_reset_ctrl.sv fsd_sync.sv fsd_reset_sync.sv)

ENGINE_SYNTH := $(BUILD)/engine/synth
TOP_SYNTH := $(BUILD)/top/synth
ENGINE_EQUIV := $(BUILD)/engine/equiv
ENGINE_EQUIV_LAYOUT := $(BUILD)/engine/equiv_layout

.PHONY: synth-engine synth-top synth equiv-engine equiv-engine-layout
synth-engine: $(ENGINE_SYNTH)/fsd_engine.v
synth-top: $(TOP_SYNTH)/fsd_top.v
synth: synth-engine synth-top
equiv-engine: $(ENGINE_EQUIV)/pass
equiv-engine-layout: $(ENGINE_EQUIV_LAYOUT)/pass

include tools/tools.mk
include tools/sim.mk
include tools/proofs.mk

# floorplan, placement, clock tree, routing and views come from the layout
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include eco/eco.mk
else
.PHONY: layout-engine layout-top
layout-engine layout-top:
	@echo "$@: flow/layout.mk is not there yet" >&2; exit 1
endif

# threshold-voltage shares of the placed levels
VT_DESIGNS ?= $(BUILD)/engine/detail_place/fsd_engine.def $(BUILD)/top/detail_place/fsd_top.def
VT_TEST_DIR := $(BUILD)/checks/vt_share_test

.PHONY: vt-share vt-share-test
vt-share:
	$(PYTHON) scripts/vt_share.py $(VT_DESIGNS)

# every RVT cell of the placed engine turned SLVT must fail
vt-share-test:
	rm -rf $(VT_TEST_DIR) && mkdir -p $(VT_TEST_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(firstword $(VT_DESIGNS)) > $(VT_TEST_DIR)/slvt.def
	if $(PYTHON) scripts/vt_share.py $(VT_TEST_DIR)/slvt.def > $(VT_TEST_DIR)/check.log; then \
	    cat $(VT_TEST_DIR)/check.log; echo "vt-share-test: an all-SLVT engine passed" >&2; exit 1; fi
	grep 'above the limit' $(VT_TEST_DIR)/check.log

# the floorplan, scan and SLVT targets on the routed layouts
ROUTED_CHECKS ?= $(BUILD)/checks/routed
ROUTED_ENGINE_DEF ?= $(BUILD)/engine/finish/fsd_engine.def
ROUTED_TOP_DEF ?= $(BUILD)/top/finish/fsd_top.def

.PHONY: routed-checks
routed-checks:
	rm -rf $(ROUTED_CHECKS) && mkdir -p $(ROUTED_CHECKS)
	$(PYTHON) scripts/check_floorplan.py --level engine --stage finish --def $(ROUTED_ENGINE_DEF) \
	    --settings flow/settings/fsd_engine.tcl --platform $(PLATFORM_DIR) > $(ROUTED_CHECKS)/engine.txt \
	    || { cat $(ROUTED_CHECKS)/engine.txt; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level top --stage finish --def $(ROUTED_TOP_DEF) \
	    --settings flow/settings/fsd_top.tcl --platform $(PLATFORM_DIR) --block-lef $(ENGINE_VIEWS)/fsd_engine.lef \
	    > $(ROUTED_CHECKS)/top.txt || { cat $(ROUTED_CHECKS)/top.txt; exit 1; }
	cat $(ROUTED_CHECKS)/engine.txt $(ROUTED_CHECKS)/top.txt
	$(SUBMAKE) vt-share VT_DESIGNS="$(ROUTED_ENGINE_DEF) $(ROUTED_TOP_DEF)"

# static drop of both levels' runs against the split of the 3% limit
IR_TOP ?= $(BUILD)/signoff/fsd_top/ir
IR_ENGINE ?= $(BUILD)/signoff/fsd_engine/ir
IR_TEST := $(BUILD)/checks/ir_split_test

.PHONY: ir-split ir-split-test
ir-split:
	$(PYTHON) scripts/ir_split.py --top $(IR_TOP) --block $(IR_ENGINE)

# the engine's own drop made ten times larger must fail
ir-split-test:
	rm -rf $(IR_TEST) && mkdir -p $(IR_TEST)
	for net in VDD VSS; do \
	    awk -F, -v OFS=, -v net=$$net 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "Voltage") column = i; print; next } \
	        { $$column = net == "VDD" ? 0.7 - 10 * (0.7 - $$column) : 10 * $$column; print }' \
	        $(IR_ENGINE)/$$net.voltage.csv > $(IR_TEST)/$$net.voltage.csv || exit 1; done
	if $(PYTHON) scripts/ir_split.py --top $(IR_TOP) --block $(IR_TEST) > $(IR_TEST)/check.log; then \
	    cat $(IR_TEST)/check.log; echo "ir-split-test: ten times the engine's drop passed" >&2; exit 1; fi
	grep 'IR FAIL .* engine' $(IR_TEST)/check.log

# the project's own checks on the routed levels and their sign-off runs
OWN_CHECKS := routed-checks vt-share-test layout-check-test ir-split ir-split-test flat-timing flat-timing-test \
    reset-x reset-x-test scan-engine scan-top scan-test scan-top-test engine-test

.PHONY: own-checks
own-checks:
	status=0; for check in $(OWN_CHECKS); do \
	    $(SUBMAKE) $$check SCAN_ENGINE_NETLIST=$(BUILD)/engine/finish/fsd_engine.v \
	        SCAN_TOP_NETLIST=$(BUILD)/top/finish/fsd_top.v || { echo "own check $$check failed" >&2; status=1; }; done; \
	exit $$status

# the own checks on the ECO revision, with the touched-cell counts of both
# levels and the equivalence of the changed engine
.PHONY: eco-checks
eco-checks:
	status=0; \
	$(SUBMAKE) eco || status=1; \
	$(SUBMAKE) eco-touched-test || status=1; \
	$(SUBMAKE) routed-checks ROUTED_CHECKS=$(ECO)/checks/routed ROUTED_ENGINE_DEF=$(ECO_ENGINE)/final/fsd_engine.def \
	    ROUTED_TOP_DEF=$(ECO_TOP)/final/fsd_top.def || status=1; \
	$(SUBMAKE) ir-split IR_TOP=$(BUILD)/signoff/fsd_top_eco/ir IR_ENGINE=$(BUILD)/signoff/fsd_engine_eco/ir || status=1; \
	$(SUBMAKE) flat-timing FLAT_TIMING=$(ECO)/flat_timing FLAT_TOP_SIGNOFF=$(BUILD)/signoff/fsd_top_eco \
	    FLAT_ENGINE_SIGNOFF=$(BUILD)/signoff/fsd_engine_eco || status=1; \
	$(SUBMAKE) scan-engine SCAN_ENGINE_NETLIST=$(ECO_ENGINE)/fsd_engine.v SCAN_ENGINE_DIR=$(ECO)/checks/scan_engine || status=1; \
	$(SUBMAKE) scan-top SCAN_TOP_NETLIST=$(ECO_TOP)/fsd_top.v SCAN_ENGINE_NETLIST=$(ECO_ENGINE)/fsd_engine.v \
	    SCAN_TOP_DIR=$(ECO)/checks/scan_top || status=1; \
	$(SUBMAKE) eco-equiv-engine || status=1; \
	exit $$status

# every level from the checkout to GDS, the ECO revision included, the
# sign-off command on each, then the own checks
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 2
SIGNOFF_STEPS := $(BUILD)/signoff_steps
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record

.PHONY: signoff signoff-engine signoff-top signoff-engine-eco signoff-top-eco
signoff-engine: layout-engine engine-abstract
	$(call signoff_run,fsd_engine)

signoff-top: layout-top
	$(call signoff_run,fsd_top)

signoff-engine-eco: eco-engine
	$(call signoff_run,fsd_engine_eco)

signoff-top-eco: eco-top
	$(call signoff_run,fsd_top_eco)

# Each step keeps its exit status in NAME.rc and its output in NAME.log. A
# failed step stops only the steps that need its result, and two steps run
# side by side, since a sign-off run leaves most of the machine idle.
STEP_layout-engine := $(SUBMAKE) -j1 layout-engine engine-abstract
STEP_layout-top := $(SUBMAKE) -j1 layout-top
STEP_eco-engine := $(SUBMAKE) -j1 eco-engine
STEP_eco-top := $(SUBMAKE) -j1 eco-top
STEP_run-engine := $(call signoff_run,fsd_engine)
STEP_run-top := $(call signoff_run,fsd_top)
STEP_run-engine-eco := $(call signoff_run,fsd_engine_eco)
STEP_run-top-eco := $(call signoff_run,fsd_top_eco)
STEP_own-checks := $(SUBMAKE) -j1 own-checks
STEP_eco-checks := $(SUBMAKE) -j1 eco-checks

$(SIGNOFF_STEPS)/layout-top.rc $(SIGNOFF_STEPS)/eco-engine.rc $(SIGNOFF_STEPS)/run-engine.rc: \
    $(SIGNOFF_STEPS)/layout-engine.rc
$(SIGNOFF_STEPS)/eco-top.rc: $(SIGNOFF_STEPS)/layout-top.rc $(SIGNOFF_STEPS)/eco-engine.rc
# the top's run reads the engine's verdict
$(SIGNOFF_STEPS)/run-top.rc: $(SIGNOFF_STEPS)/layout-top.rc $(SIGNOFF_STEPS)/run-engine.rc
$(SIGNOFF_STEPS)/run-engine-eco.rc: $(SIGNOFF_STEPS)/eco-engine.rc
# Two top runs side by side can take the whole memory (see release-runs),
# so the ECO top's run waits for the base top's.
$(SIGNOFF_STEPS)/run-top-eco.rc: $(SIGNOFF_STEPS)/eco-top.rc $(SIGNOFF_STEPS)/run-engine-eco.rc \
    $(SIGNOFF_STEPS)/run-top.rc
$(SIGNOFF_STEPS)/own-checks.rc: $(SIGNOFF_STEPS)/run-engine.rc $(SIGNOFF_STEPS)/run-top.rc
$(SIGNOFF_STEPS)/eco-checks.rc: $(SIGNOFF_STEPS)/run-engine-eco.rc $(SIGNOFF_STEPS)/run-top-eco.rc

# a sign-off run that fails still leaves its reports, so the own checks on
# them go on; a failed layout or ECO round stops what is built from it
$(SIGNOFF_STEPS)/%.rc:
	@mkdir -p $(@D)
	@for need in $(filter %layout-engine.rc %layout-top.rc %eco-engine.rc %eco-top.rc,$^); do \
	    if [ "$$(cat $$need)" != 0 ]; then echo "$*: not run, $$(basename $$need .rc) failed"; echo 1 > $@; exit 0; fi; done; \
	echo "$*: started $$(date -u +%H:%M:%S)"; \
	$(STEP_$*) > $(@D)/$*.log 2>&1; echo $$? > $@; \
	echo "$*: exit $$(cat $@) at $$(date -u +%H:%M:%S)"; tail -3 $(@D)/$*.log

SIGNOFF_ORDER := run-top-eco run-top run-engine-eco run-engine own-checks eco-checks

signoff:
	rm -rf $(SIGNOFF_STEPS)
	$(SUBMAKE) -j $(SIGNOFF_PARALLEL) $(addprefix $(SIGNOFF_STEPS)/,$(addsuffix .rc,$(SIGNOFF_ORDER)))
	status=0; for rc in $(SIGNOFF_STEPS)/*.rc; do \
	    [ "$$(cat $$rc)" = 0 ] || { echo "make signoff: $$(basename $$rc .rc) failed" >&2; status=1; }; done; \
	exit $$status

# the release bars on every configuration, beside the whole runs' reports,
# in two lanes side by side: the tops one after the other, and the engines.
# Two top runs started together peaked at 46.6 GB of the machine's 47 GB,
# and the kernel killed one of them.
RELEASE_CONFIGS := fsd_top fsd_top_eco fsd_engine fsd_engine_eco

.PHONY: release-runs release-lane-top release-lane-engine $(addprefix release-,$(RELEASE_CONFIGS))
release-runs:
	$(SUBMAKE) -k -j 2 release-lane-top release-lane-engine

release-lane-top release-lane-engine: release-lane-%:
	status=0; for config in fsd_$* fsd_$*_eco; do $(SUBMAKE) release-$$config || status=1; done; exit $$status

$(addprefix release-,$(RELEASE_CONFIGS)): release-%:
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.release \
	    > $(BUILD)/signoff/$*.release.log 2>&1; status=$$?; tail -3 $(BUILD)/signoff/$*.release.log; exit $$status

# engine unit test, every run of tb/engine_runs.txt
.PHONY: engine-test
engine-test:
	BUILD=$(BUILD) $(PYTHON) scripts/engine_tests.py

# top testbench with its clock-gate checks, every run of tb/top_runs.txt
.PHONY: top-test
top-test:
	BUILD=$(BUILD) $(PYTHON) scripts/top_tests.py

# Each survivor that the table gives to the engine unit test must fail it,
# with the failure that the table names.
SURVIVOR_TESTS := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(name for name, entry in json.load(open(sys.argv[1])).items() if "fails_with" in entry))' $(SURVIVORS))

.PHONY: survivor-tests
survivor-tests:
	@test -n "$(SURVIVOR_TESTS)" || { echo "survivor-tests: no entry names a failure" >&2; exit 1; }
	@for name in $(SURVIVOR_TESTS); do \
	    folder=$(BUILD)/survivor_tests/$$name; rm -rf $$folder; mkdir -p $$folder; \
	    copy=$$($(PYTHON) scripts/mutant_source.py $(SURVIVORS) $$name $$folder/src) || exit 1; \
	    expected=$$($(PYTHON) scripts/mutant_source.py $(SURVIVORS) $$name - --field fails_with); \
	    BUILD=$$folder $(PYTHON) scripts/engine_tests.py --replace $$copy > $$folder/test.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then echo "survivor-tests: $$name passed the engine unit test" >&2; exit 1; fi; \
	    if ! grep -q -F "$$expected" $$folder/test.log; then \
	        echo "survivor-tests: $$name failed without \"$$expected\"" >&2; tail -5 $$folder/test.log; exit 1; fi; \
	    echo "$$name: caught, $$(grep -c '^FAIL' $$folder/test.log) of $$(grep -c '^PASS\|^FAIL' $$folder/test.log) runs fail"; \
	    grep -m1 -F "$$expected" $$folder/test.log; \
	done

# continuous integration
.PHONY: ci
ci:
	$(PYTHON) scripts/ci.py

# hand-off views of both revisions, from the layouts and their sign-off runs:
# database, GDS, netlist, SPEF a corner, SDC a mode, timing and IR reports,
# the engine's abstract and the ECO's touched-cell counts
HANDOFF := $(BUILD)/handoff

# $(call handoff_level,folder,design,layout folder,sign-off name)
define handoff_level
rm -rf $(1) && mkdir -p $(1)/reports
cp $(3)/$(2).odb $(3)/$(2).def $(1)/
cp $(BUILD)/signoff/$(4)/layout/final.v $(1)/$(2).v
cp $(BUILD)/signoff/$(4)/layout/final.pg.v $(1)/$(2).pg.v
for corner in SS TT FF; do cp $(BUILD)/signoff/$(4)/parasitics/$$corner.spef $(1)/$(2)_$$corner.spef || exit 1; done
for mode in func shift; do cp $(BUILD)/signoff/$(4)/timing/$$mode/SS/effective.sdc $(1)/$(2)_$$mode.sdc || exit 1; \
    for corner in SS TT FF; do for report in setup hold; do \
        cp $(BUILD)/signoff/$(4)/timing/$$mode/$$corner/$$report.rpt $(1)/reports/$${mode}_$${corner}_$$report.rpt || exit 1; \
    done; done; done
cp $(BUILD)/signoff/$(4)/ir/VDD.log $(1)/reports/ir_VDD.log
cp $(BUILD)/signoff/$(4)/ir/VSS.log $(1)/reports/ir_VSS.log
cp $(BUILD)/signoff/$(4)/report.json $(1)/reports/signoff.json
endef

# a sign-off run that is missing is made here; one that fails still
# leaves the reports that the hand-off collects
SIGNOFF_REPORTS := $(foreach config,fsd_engine fsd_top fsd_engine_eco fsd_top_eco,$(BUILD)/signoff/$(config)/report.json)

$(BUILD)/signoff/fsd_engine/report.json: $(ENGINE_LAYOUT)/final/fsd_engine.def $(ENGINE_VIEW_FILES)
	$(call signoff_run,fsd_engine) || test -f $@

$(BUILD)/signoff/fsd_top/report.json: $(TOP_LAYOUT)/final/fsd_top.def $(BUILD)/signoff/fsd_engine/report.json
	$(call signoff_run,fsd_top) || test -f $@

$(BUILD)/signoff/fsd_engine_eco/report.json: $(ECO_ENGINE)/final/fsd_engine.def $(ECO_ENGINE_VIEW_FILES)
	$(call signoff_run,fsd_engine_eco) || test -f $@

$(BUILD)/signoff/fsd_top_eco/report.json: $(ECO_TOP)/final/fsd_top.def $(BUILD)/signoff/fsd_engine_eco/report.json
	$(call signoff_run,fsd_top_eco) || test -f $@

.PHONY: handoff
handoff: $(SIGNOFF_REPORTS) $(ENGINE_VIEW_FILES) $(ECO_ENGINE_VIEW_FILES) $(ECO_ENGINE)/touched.txt $(ECO_TOP)/touched.txt
	$(call handoff_level,$(HANDOFF)/base/fsd_engine,fsd_engine,$(ENGINE_FINISH),fsd_engine)
	cp $(ENGINE_LAYOUT)/final/fsd_engine.gds $(ENGINE_VIEW_FILES) $(HANDOFF)/base/fsd_engine/
	$(call handoff_level,$(HANDOFF)/base/fsd_top,fsd_top,$(TOP_LAYOUT)/finish,fsd_top)
	cp $(TOP_LAYOUT)/final/fsd_top.gds $(HANDOFF)/base/fsd_top/
	$(call handoff_level,$(HANDOFF)/eco/fsd_engine,fsd_engine,$(ECO_ENGINE),fsd_engine_eco)
	cp $(ECO_ENGINE)/final/fsd_engine.gds $(ECO_ENGINE_VIEW_FILES) $(ECO_ENGINE)/touched.txt $(HANDOFF)/eco/fsd_engine/
	$(call handoff_level,$(HANDOFF)/eco/fsd_top,fsd_top,$(ECO_TOP),fsd_top_eco)
	cp $(ECO_TOP)/final/fsd_top.gds $(ECO_TOP)/touched.txt $(HANDOFF)/eco/fsd_top/
	cp eco/eco.tcl eco/settings/fsd_engine.tcl $(HANDOFF)/eco/fsd_engine/
	cp eco/eco.tcl eco/settings/fsd_top.tcl $(HANDOFF)/eco/fsd_top/
	find $(HANDOFF) -type f | sort
