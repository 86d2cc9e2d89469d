# surviving mutants of the function runs that the table gives a verdict,
# each synthesized from its mutated RTL and proved against the unchanged
# RTL, or shown to differ where the table expects it. Entries that a test
# catches instead carry no verdict. Scan stays off, as in the function runs:
# with scan_en free, every gate opens and a mutated enable shows.
SURVIVORS := tests/cases/survivors/survivors.json
SURVIVOR_NAMES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(name for name, entry in json.load(open(sys.argv[1])).items() if "expect" in entry))' $(SURVIVORS))
PROOFS := $(BUILD)/proofs
PROOF_WALL_S ?= 3600
survivor_field = $$($(PYTHON) scripts/mutant_source.py $(SURVIVORS) $(1) - --field $(2))

.PHONY: mutant-proofs
mutant-proofs: $(foreach name,$(SURVIVOR_NAMES),$(PROOFS)/$(name)/pass)
	@test -n "$(SURVIVOR_NAMES)" || { echo "mutant-proofs: no entry read from $(SURVIVORS)" >&2; exit 1; }
	cat $(foreach name,$(SURVIVOR_NAMES),$(PROOFS)/$(name)/verdict.txt)

$(PROOFS)/%/pass: $(SURVIVORS) scripts/mutant_source.py $(TOP_RTL) tools/synth.tcl tools/eqcheck.yaml.in \
    constraints/fsd_engine.sdc constraints/fsd_top.sdc
	rm -rf $(@D) && mkdir -p $(@D)/eq/in
	set -e; top=$(call survivor_field,$*,level); expect=$(call survivor_field,$*,expect); \
	mutated=$$($(PYTHON) scripts/mutant_source.py $(SURVIVORS) $* $(@D)/src); \
	if [ $$top = fsd_engine ]; then original="$(ENGINE_RTL)"; reset='{rst_n: 0}'; clocks="['clk']"; rule=on; \
	else original="$(TOP_RTL)"; reset='{rst_n: 0, presetn: 0}'; clocks="['clk', 'pclk']"; rule=off; fi; \
	sources=$$(echo $$original | tr ' ' '\n' | sed "s|^rtl/$$(basename $$mutated)$$|$$mutated|" | tr '\n' ' '); \
	CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(GATESYN) tools/synth.tcl top=$$top out=$(@D)/synth sdc=constraints/$$top.sdc \
	    threads=$(THREADS) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) $$sources > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }; \
	$(GATESYN) ref --top $$top $(addprefix --lib ,$(EQCHECK_LIBS)) --findings $(@D)/eq/in/findings.txt \
	    -o $(@D)/eq/in/ref.v $$original > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }; \
	cp $(@D)/synth/$$top.v $(@D)/eq/in/$$top.v; cp -r $(@D)/synth/stages $(@D)/eq/in/stages; \
	golden_x=free; if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(@D)/eq/in/findings.txt; then \
	    golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$$top|g" -e "s|@NETLIST@|in/$$top.v|" -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@RESET@|$$reset|" -e "s|^clock: .*|clock: $$clocks|" \
	    -e "s|@LIBS@|$(EQCHECK_LIB_LIST)|" -e "s|@EXTRA@|constants: {scan_en: 0, test_mode: 0}\ncontrol_rule: $$rule|" -e 's|^budget_wall_s: .*|budget_wall_s: $(PROOF_WALL_S)|' \
	    tools/eqcheck.yaml.in > $(@D)/eq/job.yaml; \
	status=0; cd $(realpath $(BUILD))/proofs/$*/eq && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' run.log | head -1 | cut -c1-160); \
	echo "$*: expected $$expect, eqcheck exit $$status, $$verdict" > ../verdict.txt; cat ../verdict.txt; \
	case "$$expect:$$status" in equivalent:0|different:1) ;; *) echo "$*: not decided as expected" >&2; exit 1;; esac
	touch $@
