# SYNTHESIS
SYNTH_THREADS := 4
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS := 8
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit

# SIMULATION AND EQUIVALENCE
SIM := poppy
SIM_THREADS := 4
EQUIV := eqcheck

# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR) -log $(2) $(1) > /dev/null

# $(call run_synth,LOG)
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call run_reference,REFERENCE,LOG)
run_reference = $(SYNTH) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --findings $(1).findings -o $(1) $(RTL_FILES) > $(2) 2>&1

# $(call run_equiv,FOLDER,JOB,LOG): the checker refuses linked paths, so FOLDER is a real path with its inputs in FOLDER/in
run_equiv = cd $(1) && $(EQUIV) --config $(2) > $(3) 2>&1

# $(call run_sim,TOP,SOURCES AND PLUSARGS,LOG)
# Four states, with the kit's functional cell models.
run_sim = $(SIM) sim --threads $(SIM_THREADS) --top $(1) -DFUNCTIONAL -DUNIT_DELAY= $(2) > $(3) 2>&1

# $(call run_gate_sim,TOP,SOURCES AND PLUSARGS,LOG)
run_gate_sim = $(SIM) sim --threads $(SIM_THREADS) --top $(1) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(2) > $(3) 2>&1

# $(call run_reference_without,REFERENCE,PORT,LOG): the reference without an output that the RTL ties off
run_reference_without = $(SYNTH) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port $(2) --findings $(1).findings -o $(1) $(RTL_FILES) > $(3) 2>&1

# TOOL CHECK
.PHONY: tools-check

tools-check:
	@for tool in $(SYNTH) $(firstword $(PNR)) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
