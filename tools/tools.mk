GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr -no_init -no_splash -exit
THREADS ?= 4
comma := ,
empty :=
space := $(empty) $(empty)

# Vt mix for synthesis; the first gives the flops and clock gates
SYNTH_VT ?= RVT,LVT,SLVT
SYNTH_EFFORT ?= high

# Synthesis aims at the ECO clock (877 ps), which cost no area on the first
# netlists and leaves the layout margin at 909 ps. The SDC handed on keeps 909.
SYNTH_CLK_PERIOD ?= 877

# top parameters, such as NUM_ENGINES=6, separated by commas
TOP_PARAMETERS ?=

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,$(subst $(comma), ,$(SYNTH_VT)),$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
              $(sort $(foreach vt,$(firstword $(subst $(comma), ,$(SYNTH_VT))) RVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
EQCHECK_LIBS := $(SYNTH_LIBS) $(MACRO_LIBS)
EQCHECK_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQCHECK_LIBS),'$(lib)')))

# synthesis
$(ENGINE_SYNTH)/fsd_engine.v: $(ENGINE_RTL) constraints/fsd_engine.sdc tools/synth.tcl scripts/cell_count.py
	rm -rf $(@D) && mkdir -p $(@D)
	CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(GATESYN) tools/synth.tcl top=fsd_engine out=$(@D) sdc=constraints/fsd_engine.sdc \
	    threads=$(THREADS) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) $(ENGINE_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/fsd_engine.sdc $(@D)/fsd_engine.sdc
	$(PYTHON) scripts/cell_count.py --top fsd_engine $(@D)/fsd_engine.v $(SYNTH_LIBS) $(MACRO_LIBS) > $(@D)/figures.txt
	grep -h 'worst slack\|total negative slack' $(@D)/results.txt >> $(@D)/figures.txt
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/figures.txt
	cat $(@D)/figures.txt

$(TOP_SYNTH)/fsd_top.v: $(TOP_RTL) constraints/fsd_top.sdc tools/synth.tcl scripts/cell_count.py
	rm -rf $(@D) && mkdir -p $(@D)
	CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(GATESYN) tools/synth.tcl top=fsd_top out=$(@D) sdc=constraints/fsd_top.sdc blackbox=fsd_engine parameter=$(TOP_PARAMETERS) \
	    threads=$(THREADS) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) $(TOP_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/fsd_top.sdc $(@D)/fsd_top.sdc
	$(PYTHON) scripts/cell_count.py --top fsd_top $(@D)/fsd_top.v $(SYNTH_LIBS) $(MACRO_LIBS) > $(@D)/figures.txt
	grep -h 'worst slack\|total negative slack' $(@D)/results.txt >> $(@D)/figures.txt
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/figures.txt
	cat $(@D)/figures.txt

# The constraints handed on are copied by the synthesis recipe, so their
# checksums must wait for it.
$(ENGINE_SYNTH)/fsd_engine.sdc: $(ENGINE_SYNTH)/fsd_engine.v ;
$(TOP_SYNTH)/fsd_top.sdc: $(TOP_SYNTH)/fsd_top.v ;

# equivalence of the engine netlist with its RTL
# eqcheck refuses paths through links (build/ is one) and inputs in its own
# folder, so it runs in the real folder with copies one level down.
ENGINE_EQUIV_REAL = $(realpath $(BUILD))/engine/equiv

$(ENGINE_EQUIV)/pass: $(ENGINE_SYNTH)/fsd_engine.v tools/eqcheck.yaml.in
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top fsd_engine $(addprefix --lib ,$(EQCHECK_LIBS)) --findings $(@D)/in/findings.txt \
	    -o $(@D)/in/ref.v $(ENGINE_RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	cp $(ENGINE_SYNTH)/fsd_engine.v $(@D)/in/fsd_engine.v
	cp -r $(ENGINE_SYNTH)/stages $(@D)/in/stages
	golden_x=free; if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(@D)/in/findings.txt; then \
	    golden_x=dont_care; fi; \
	sed -e 's|@TOP@|fsd_engine|g' -e 's|@NETLIST@|in/fsd_engine.v|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@RESET@|{rst_n: 0}|' \
	    -e "s|@LIBS@|$(EQCHECK_LIB_LIST)|" -e '/@EXTRA@/d' \
	    tools/eqcheck.yaml.in > $(@D)/job.yaml
	cd $(ENGINE_EQUIV_REAL) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 $(ENGINE_EQUIV_REAL)/run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved" >&2; exit 1; fi
	touch $@

# equivalence of the placed engine netlist, with scan, with its RTL
ENGINE_LAYOUT_NETLIST ?=
ENGINE_EQUIV_LAYOUT_REAL = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(ENGINE_EQUIV_LAYOUT))

$(ENGINE_EQUIV_LAYOUT)/pass: $(ENGINE_LAYOUT_NETLIST) $(ENGINE_SYNTH)/fsd_engine.v tools/eqcheck.yaml.in
	@test -n "$(ENGINE_LAYOUT_NETLIST)" || { echo "ENGINE_LAYOUT_NETLIST names no netlist" >&2; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top fsd_engine $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(ENGINE_RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	perl -0pe 's{(module\s+fsd_engine\s*\()([^;]*?)(\)\s*;)}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . $$3}se; s{\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;}{wire$$1 scan_out;}' \
	    $(ENGINE_LAYOUT_NETLIST) > $(@D)/in/fsd_engine.v
	cp -r $(ENGINE_SYNTH)/stages $(@D)/in/stages
	golden_x=free; if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(@D)/in/findings.txt; then \
	    golden_x=dont_care; fi; \
	sed -e 's|@TOP@|fsd_engine|g' -e 's|@NETLIST@|in/fsd_engine.v|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@RESET@|{rst_n: 0}|' \
	    -e "s|@LIBS@|$(EQCHECK_LIB_LIST)|" -e 's|@EXTRA@|constants: {scan_en: 0}|' \
	    tools/eqcheck.yaml.in > $(@D)/job.yaml
	cd $(ENGINE_EQUIV_LAYOUT_REAL) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 $(ENGINE_EQUIV_LAYOUT_REAL)/run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved" >&2; exit 1; fi
	touch $@
