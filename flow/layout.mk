# Layout from the synthesized netlist to detailed placement, for the engine
# and the top.  PNR is the place-and-route command that runs a Tcl script
# and exits; it comes from the tools include.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
LAYOUT_THREADS ?= $(THREADS)
LAYOUT_SUMS := $(BUILD)/sums

LAYOUT_STAGES := floorplan macro_place pin_place power_grid scan_swap global_place scan_stitch detail_place \
    clock_tree global_route detail_route finish
LAYOUT_COMMON := flow/open.tcl flow/kit.tcl
VIEW_CORNERS := slow typical fast
VIEW_CORNER_slow := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast := FF

ENGINE_LAYOUT := $(BUILD)/engine
TOP_LAYOUT := $(BUILD)/top
ENGINE_FLOW_NETLIST ?= $(ENGINE_SYNTH)/fsd_engine.v
ENGINE_FLOW_SDC ?= $(ENGINE_SYNTH)/fsd_engine.sdc
TOP_FLOW_NETLIST ?= $(TOP_SYNTH)/fsd_top.v
TOP_FLOW_SDC ?= $(TOP_SYNTH)/fsd_top.sdc
ENGINE_VIEWS := $(ENGINE_LAYOUT)/views
ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/fsd_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/fsd_engine_$(corner).lib)

# A stage reruns only when the content of one of its inputs changed: each
# input has a checksum file that is rewritten only when the sum differs.
layout_sums = $(foreach file,$(1),$(LAYOUT_SUMS)/$(file).sum)

# Steps of make signoff run side by side and check the same sums, so each
# writes its own temporary file and replaces the sum by a rename.
$(LAYOUT_SUMS)/%.sum: % layout-force
	@mkdir -p $(@D)
	@sha1sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: layout-force
layout-force:

# inputs of each stage beside the common ones and the previous database
LAYOUT_INPUTS_macro_place := flow/macro_plan.tcl flow/block_grid.tcl
LAYOUT_INPUTS_pin_place := flow/pins.py
LAYOUT_INPUTS_global_place := flow/checks.tcl flow/report.tcl scripts/check_floorplan.py
LAYOUT_INPUTS_scan_stitch := flow/report.tcl
LAYOUT_INPUTS_detail_place := flow/checks.tcl flow/report.tcl scripts/check_floorplan.py
LAYOUT_INPUTS_clock_tree := flow/checks.tcl flow/report.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_procs.tcl
LAYOUT_INPUTS_global_route := flow/checks.tcl flow/report.tcl
LAYOUT_INPUTS_detail_route := flow/report.tcl flow/clock_rebalance.tcl flow/clock_procs.tcl flow/engine_scan_hold.tcl
LAYOUT_INPUTS_finish := flow/report.tcl

# hold is repaired at the slow and the fast corner once the tree is built
LAYOUT_CORNERS_clock_tree := SS FF
LAYOUT_CORNERS_global_route := SS FF
LAYOUT_CORNERS_detail_route := SS FF
LAYOUT_CORNERS_finish := SS FF

# the floorplan and scan check after the placement stages
LAYOUT_CHECK_global_place = $(PYTHON) scripts/check_floorplan.py --level $(1) --stage global_place \
    --def $$(@D)/$(2).def --settings flow/settings/$(2).tcl --platform $(PLATFORM_DIR) $(3) > $$(@D)/check.txt
LAYOUT_CHECK_detail_place = $(PYTHON) scripts/check_floorplan.py --level $(1) --stage detail_place \
    --def $$(@D)/$(2).def --settings flow/settings/$(2).tcl --platform $(PLATFORM_DIR) $(3) > $$(@D)/check.txt

# $(1) level folder, $(2) design, $(3) stage, $(4) previous stage, $(5) netlist,
# $(6) constraints, $(7) block views, $(8) check options
define layout_stage
LAYOUT_FILES_$(1)_$(3) := $(LAYOUT_COMMON) flow/$(3).tcl flow/settings/$(2).tcl $(6) \
    $(LAYOUT_INPUTS_$(3)) $(if $(4),$(BUILD)/$(1)/$(4)/$(2).odb,$(5)) $(7)

# the input list and the command are inputs as well, so a stage also reruns
# when it is pointed at another file
$(LAYOUT_SUMS)/$(1)/$(3).inputs: layout-force
	@mkdir -p $$(@D)
	@echo '$$(LAYOUT_FILES_$(1)_$(3)) $(PNR)' > $$@.$$$$$$$$; \
	    if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

$(BUILD)/$(1)/$(3)/$(2).odb: $$(call layout_sums,$$(LAYOUT_FILES_$(1)_$(3))) $(LAYOUT_SUMS)/$(1)/$(3).inputs
	$$(if $(PNR),,$$(error PNR is not set: the tools include names the place-and-route command))
	rm -rf $$(@D) && mkdir -p $$(@D)
	DESIGN=$(2) STAGE_DIR=$$(@D) SETTINGS=flow/settings/$(2).tcl SDC=$(6) NETLIST=$(5) \
	    $(if $(4),INPUT_DB=$(BUILD)/$(1)/$(4)/$(2).odb) BLOCK_VIEWS=$(ENGINE_VIEWS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	    $(if $(LAYOUT_CORNERS_$(3)),CORNERS="$(LAYOUT_CORNERS_$(3))") $(LAYOUT_ENV_$(1)_$(3)) \
	    $(PNR) flow/$(3).tcl > $$(@D)/stage.log 2>&1 || { tail -20 $$(@D)/stage.log; rm -f $$@; exit 1; }
	$(if $(LAYOUT_CHECK_$(3)),$(call LAYOUT_CHECK_$(3),$(1),$(2),$(8)) || { cat $$(@D)/check.txt; rm -f $$@; exit 1; })

.PHONY: $(1)-$(3)
$(1)-$(3): $(BUILD)/$(1)/$(3)/$(2).odb
endef

LAYOUT_PREVIOUS_floorplan :=
LAYOUT_PREVIOUS_macro_place := floorplan
LAYOUT_PREVIOUS_pin_place := macro_place
LAYOUT_PREVIOUS_power_grid := pin_place
LAYOUT_PREVIOUS_scan_swap := power_grid
LAYOUT_PREVIOUS_global_place := scan_swap
LAYOUT_PREVIOUS_scan_stitch := global_place
LAYOUT_PREVIOUS_detail_place := scan_stitch
LAYOUT_PREVIOUS_clock_tree := detail_place
LAYOUT_PREVIOUS_global_route := clock_tree
LAYOUT_PREVIOUS_detail_route := global_route
LAYOUT_PREVIOUS_finish := detail_route

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,engine,fsd_engine,$(stage),$(LAYOUT_PREVIOUS_$(stage)),$(ENGINE_FLOW_NETLIST),$(ENGINE_FLOW_SDC),,)))
LAYOUT_ENV_top_finish := BLOCK_GDS=$(ENGINE_LAYOUT)/final/fsd_engine.gds

# every stage of the top reads the engine's views, and the clock balance
# derives its delay cells from them
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,top,fsd_top,$(stage),$(LAYOUT_PREVIOUS_$(stage)),$(TOP_FLOW_NETLIST),$(TOP_FLOW_SDC),$(ENGINE_VIEW_FILES),--block-lef $(ENGINE_VIEWS)/fsd_engine.lef)))

# engine abstract for the top: the finished engine's LEF, and a timing view
# with its extracted wires from an SDC without driving cells, written in one
# session a corner
ENGINE_FINISH := $(ENGINE_LAYOUT)/finish

$(ENGINE_VIEWS)/fsd_engine.lef: $(call layout_sums,$(ENGINE_FINISH)/fsd_engine.odb flow/abstract.tcl $(LAYOUT_COMMON))
	mkdir -p $(@D)
	DESIGN=fsd_engine STAGE_DIR=$(@D) SETTINGS=flow/settings/fsd_engine.tcl SDC=$(ENGINE_FLOW_SDC) \
	    INPUT_DB=$(ENGINE_FINISH)/fsd_engine.odb PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	    SDC_VIEWS=1 VIEW=lef $(PNR) flow/abstract.tcl > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; rm -f $@; exit 1; }

$(ENGINE_VIEWS)/fsd_engine_%.lib: $(call layout_sums,$(ENGINE_FINISH)/fsd_engine.odb flow/abstract.tcl $(LAYOUT_COMMON) $(ENGINE_FLOW_SDC))
	mkdir -p $(@D)
	DESIGN=fsd_engine STAGE_DIR=$(@D) SETTINGS=flow/settings/fsd_engine.tcl SDC=$(ENGINE_FLOW_SDC) \
	    INPUT_DB=$(ENGINE_FINISH)/fsd_engine.odb SPEF=$(ENGINE_FINISH)/fsd_engine.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	    SDC_VIEWS=1 VIEW=lib CORNER=$(VIEW_CORNER_$*) $(PNR) flow/abstract.tcl > $(@D)/lib_$*.log 2>&1 || { tail -20 $(@D)/lib_$*.log; rm -f $@; exit 1; }

# the layouts that sign-off reads; the engine's pins are drawn metal too,
# for the top's wires that end on them
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(ENGINE_LAYOUT)/final/fsd_engine.def: $(ENGINE_FINISH)/fsd_engine.odb flow/pin_metal.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/pin_metal.py $(<D)/fsd_engine.gds $(@D)/fsd_engine.gds
	cp $(<D)/fsd_engine.def $(@D)/

# the top's stream takes in the engine's
$(TOP_LAYOUT)/finish/fsd_top.odb: $(ENGINE_LAYOUT)/final/fsd_engine.def

$(TOP_LAYOUT)/final/fsd_top.def: $(TOP_LAYOUT)/finish/fsd_top.odb
	mkdir -p $(@D)
	cp $(<D)/fsd_top.def $(<D)/fsd_top.gds $(@D)/

# pictures of each stage
# Cells vanish from the picture at coarser steps than 0.2 um a pixel, so the
# size is kept down by a 16-color palette instead.
MAGICK ?= magick
layout_pictures = $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(1)/pictures/$(stage).png)

# routed stages show their signal layers
PICTURE_LAYERS_engine_detail_route := M2 M3 M4 M5 M6
PICTURE_LAYERS_engine_finish := M2 M3 M4 M5 M6
PICTURE_LAYERS_top_detail_route := M2 M3 M4 M5 M6 M7
PICTURE_LAYERS_top_finish := M2 M3 M4 M5 M6 M7

$(ENGINE_LAYOUT)/pictures/%.png: $(ENGINE_LAYOUT)/%/fsd_engine.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(<D)/fsd_engine.def IMAGE=$@ RESOLUTION=0.2 SHOW_LAYERS="$(PICTURE_LAYERS_engine_$*)" \
	    SETTINGS=flow/settings/fsd_engine.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(@D)/$*.log 2>&1
	$(MAGICK) $@ -colors 16 PNG8:$@

$(TOP_LAYOUT)/pictures/%.png: $(TOP_LAYOUT)/%/fsd_top.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(<D)/fsd_top.def IMAGE=$@ RESOLUTION=0.2 SHOW_LAYERS="$(PICTURE_LAYERS_top_$*)" \
	    SETTINGS=flow/settings/fsd_top.tcl PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(ENGINE_VIEWS) \
	    $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(@D)/$*.log 2>&1
	$(MAGICK) $@ -colors 16 PNG8:$@

# a turned macro must fail the floorplan check; the placed database of the
# global placement is enough, so the test runs right after that stage
$(ENGINE_LAYOUT)/check_turned/result.txt: $(ENGINE_LAYOUT)/global_place/fsd_engine.odb scripts/check_floorplan.py
	rm -rf $(@D) && mkdir -p $(@D)
	sed '0,/fakeram7_64x256 + FIXED \(.*\) FN ;/s//fakeram7_64x256 + FIXED \1 N ;/' \
	    $(<D)/fsd_engine.def > $(@D)/fsd_engine.def
	! cmp -s $(<D)/fsd_engine.def $(@D)/fsd_engine.def
	if $(PYTHON) scripts/check_floorplan.py --level engine --stage global_place --def $(@D)/fsd_engine.def \
	    --settings flow/settings/fsd_engine.tcl --platform $(PLATFORM_DIR) > $(@D)/check.txt 2>&1; then \
	    echo "the check passed a turned macro" >&2; exit 1; fi
	grep -i orientation $(@D)/check.txt > $@

# an outline 4% wider than the routed engine needs must fail the
# utilization band
$(ENGINE_LAYOUT)/check_outline/result.txt: $(ENGINE_FINISH)/fsd_engine.odb scripts/check_floorplan.py
	rm -rf $(@D) && mkdir -p $(@D)
	awk '/^DIEAREA/ { $$8 = int($$8 * 1.04) } { print }' $(ENGINE_FINISH)/fsd_engine.def > $(@D)/fsd_engine.def
	! cmp -s $(ENGINE_FINISH)/fsd_engine.def $(@D)/fsd_engine.def
	if $(PYTHON) scripts/check_floorplan.py --level engine --stage finish --def $(@D)/fsd_engine.def \
	    --settings flow/settings/fsd_engine.tcl --platform $(PLATFORM_DIR) > $(@D)/check.txt 2>&1; then \
	    echo "the check passed an outline that misses the utilization low" >&2; exit 1; fi
	grep 'FAIL utilization' $(@D)/check.txt > $@

# a pin moved under one of the top's M7 straps must fail the pin check
$(ENGINE_LAYOUT)/check_pin_window/result.txt: $(ENGINE_FINISH)/fsd_engine.odb scripts/check_floorplan.py
	rm -rf $(@D) && mkdir -p $(@D)
	awk '/^PINS/ { pins = 1 } pins && !moved && /FIXED \( [0-9]+ 42 \)/ { sub(/FIXED \( [0-9]+ 42 \)/, "FIXED ( 94800 42 )"); moved = 1 } { print }' \
	    $(ENGINE_FINISH)/fsd_engine.def > $(@D)/fsd_engine.def
	! cmp -s $(ENGINE_FINISH)/fsd_engine.def $(@D)/fsd_engine.def
	if $(PYTHON) scripts/check_floorplan.py --level engine --stage finish --def $(@D)/fsd_engine.def \
	    --settings flow/settings/fsd_engine.tcl --platform $(PLATFORM_DIR) > $(@D)/check.txt 2>&1; then \
	    echo "the check passed a pin under a strap" >&2; exit 1; fi
	grep "FAIL pin .* strap window" $(@D)/check.txt > $@

.PHONY: layout-engine layout-top engine-abstract layout-pictures layout-check-test
layout-engine: $(ENGINE_LAYOUT)/final/fsd_engine.def
engine-abstract: $(ENGINE_VIEW_FILES)
layout-top: $(TOP_LAYOUT)/final/fsd_top.def
layout-pictures: $(call layout_pictures,engine) $(call layout_pictures,top)
layout-check-test: $(ENGINE_LAYOUT)/check_turned/result.txt $(ENGINE_LAYOUT)/check_outline/result.txt \
    $(ENGINE_LAYOUT)/check_pin_window/result.txt

# flat timing of the top with every engine copy, on sign-off's netlists and
# extracted wires; setup counts at SS, hold at SS and FF
FLAT_TIMING ?= $(BUILD)/top/flat_timing
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/fsd_top
FLAT_ENGINE_SIGNOFF ?= $(BUILD)/signoff/fsd_engine

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_TIMING) && mkdir -p $(FLAT_TIMING)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    SIGNOFF_MODE=$$mode CORNER=$$corner TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) ENGINE_SIGNOFF=$(FLAT_ENGINE_SIGNOFF) \
	    REPORT_DIR=$(FLAT_TIMING) \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_TIMING)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(FLAT_TIMING)/$${mode}_$$corner.log; exit 1; }; done; done
	cat $(FLAT_TIMING)/*_SS.txt $(FLAT_TIMING)/*_FF.txt

# flat timing must fail with a setup uncertainty that no path meets
FLAT_TEST := $(BUILD)/checks/flat_timing_test

.PHONY: flat-timing-test
flat-timing-test:
	rm -rf $(FLAT_TEST) && mkdir -p $(FLAT_TEST)
	if SIGNOFF_MODE=func CORNER=SS TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) ENGINE_SIGNOFF=$(FLAT_ENGINE_SIGNOFF) \
	        REPORT_DIR=$(FLAT_TEST) EXTRA_SDC=tests/cases/flat_timing_tight.sdc \
	        PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	        $(PNR) scripts/flat_timing.tcl > $(FLAT_TEST)/func_SS.log 2>&1; then \
	    echo "flat-timing-test: a setup uncertainty of 400 ps passed" >&2; exit 1; fi
	grep '^FLAT FAIL func_SS' $(FLAT_TEST)/func_SS.log

# clock arrival by register group at SS and FF, the worst hold paths at FF
# with their shared latency, and the repair buffers by what they connect,
# on the finished top
TOP_CLOCK_REPORT := $(TOP_LAYOUT)/clock_report
TOP_REPORT_ENV = DESIGN=fsd_top STAGE_DIR=$(TOP_CLOCK_REPORT) SETTINGS=flow/settings/fsd_top.tcl SDC=constraints/fsd_top.sdc \
    INPUT_DB=$(TOP_LAYOUT)/finish/fsd_top.odb SPEF=$(TOP_LAYOUT)/finish/fsd_top.spef BLOCK_VIEWS=$(ENGINE_VIEWS) \
    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) SIGNOFF_MODE=func

.PHONY: top-clock-report
top-clock-report: $(TOP_LAYOUT)/finish/fsd_top.odb
	rm -rf $(TOP_CLOCK_REPORT) && mkdir -p $(TOP_CLOCK_REPORT)
	for corner in SS FF; do \
	    $(TOP_REPORT_ENV) CORNER=$$corner REPORT=$(TOP_CLOCK_REPORT)/arrival_$$corner.txt \
	    $(PNR) scripts/clock_report.tcl > $(TOP_CLOCK_REPORT)/arrival_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_CLOCK_REPORT)/arrival_$$corner.log; exit 1; }; done
	$(TOP_REPORT_ENV) CORNER=FF REPORT=$(TOP_CLOCK_REPORT)/hold_paths_FF.txt \
	    $(PNR) scripts/hold_paths.tcl > $(TOP_CLOCK_REPORT)/hold_paths_FF.log 2>&1 \
	    || { tail -20 $(TOP_CLOCK_REPORT)/hold_paths_FF.log; exit 1; }
	$(TOP_REPORT_ENV) REPORT=$(TOP_CLOCK_REPORT)/buffer_classes.txt \
	    $(PNR) scripts/buffer_classes.tcl > $(TOP_CLOCK_REPORT)/buffer_classes.log 2>&1 \
	    || { tail -20 $(TOP_CLOCK_REPORT)/buffer_classes.log; exit 1; }
	$(TOP_REPORT_ENV) REPORT=$(TOP_CLOCK_REPORT)/clock_cells_top.txt \
	    $(PNR) scripts/clock_cells.tcl > $(TOP_CLOCK_REPORT)/clock_cells_top.log 2>&1 \
	    || { tail -20 $(TOP_CLOCK_REPORT)/clock_cells_top.log; exit 1; }
	DESIGN=fsd_engine STAGE_DIR=$(TOP_CLOCK_REPORT) SETTINGS=flow/settings/fsd_engine.tcl SDC=$(ENGINE_FLOW_SDC) \
	    INPUT_DB=$(ENGINE_FINISH)/fsd_engine.odb PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	    REPORT=$(TOP_CLOCK_REPORT)/clock_cells_engine.txt \
	    $(PNR) scripts/clock_cells.tcl > $(TOP_CLOCK_REPORT)/clock_cells_engine.log 2>&1 \
	    || { tail -20 $(TOP_CLOCK_REPORT)/clock_cells_engine.log; exit 1; }
	cat $(TOP_CLOCK_REPORT)/arrival_SS.txt $(TOP_CLOCK_REPORT)/arrival_FF.txt $(TOP_CLOCK_REPORT)/hold_paths_FF.txt \
	    $(TOP_CLOCK_REPORT)/clock_cells_top.txt $(TOP_CLOCK_REPORT)/clock_cells_engine.txt
