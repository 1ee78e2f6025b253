# SYNTHESIS
SYNTH_THREADS := 4
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS := 8
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR) -log $(2) $(1) > /dev/null

# $(call run_synth,LOG)
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1
