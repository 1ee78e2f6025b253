# GFSK LINE GATE MUTANT
# A copy of the RTL with busy stuck at 1 in the GFSK path_enable runs the bench tests beside an
# unchanged copy. A probe bound into gfsk traces the filter's delay lines and the path's outputs in
# every clk_core cycle, and the two traces must agree.
LINE_GATE_DIR ?= $(BUILD)/line_gate
LINE_GATE_BAD_DIR = $(LINE_GATE_DIR)/bad
LINE_GATE_BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(arg[6:] for arg in json.load(open("design.json"))["bench"]["plusargs"] if arg.startswith("+test=")))')

# apb is left out because it fails in this simulator on the original RTL too. The wait in run_enable's
# fork passes at once on the previous slot's samples_sent, so enable falls before the mark and the
# expected record never comes.
LINE_GATE_SKIPPED ?= apb
LINE_GATE_TESTS ?= $(filter-out $(LINE_GATE_SKIPPED),$(LINE_GATE_BENCH_TESTS))
LINE_GATE_BAD_TESTS ?= window
LINE_GATE_COMPARE = python3 scripts/line_gate_compare.py

.PHONY: line-gate-mutant line-gate-mutant-bad

# $(call line_gate_sources,FOLDER)
line_gate_sources = $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(1)/,$(RTL_FILES)) tb/hwange_txa_tb.sv scripts/line_gate_probe.sv

# $(call line_gate_runs,FOLDER,TESTS)
line_gate_runs = for test in $(2); do \
	$(call run_sim,hwange_txa_tb,$(call line_gate_sources,$(1)) +test=$$test +line_trace=$(1)/$$test.trace,$(1)/$$test.log) \
	|| { echo "$(1): $$test did not run"; exit 1; }; \
	done

# $(call one_line_changed,ORIGINAL,COPY)
one_line_changed = test "$$(diff $(1) $(2) | grep -c '^[<>]')" = 2

# COPIES
define line_gate_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
endef

define line_gate_mutant_copy
	$(call line_gate_copy,$(1))
	sed "s/^  assign path_enable = start || busy;\$$/  assign path_enable = start || 1'b1;/" rtl/gfsk.sv > $(1)/rtl/gfsk.sv
	$(call one_line_changed,rtl/gfsk.sv,$(1)/rtl/gfsk.sv)
	grep -qx "  assign path_enable = start || 1'b1;" $(1)/rtl/gfsk.sv
endef

# The bad copy also ties shift to 1 in the line gate's enable. With busy stuck the lines then shift in
# every cycle and fill with zeros after each burst, which the bench does not see.
define line_gate_bad_copy
	$(call line_gate_mutant_copy,$(1))
	sed "s/^    \.enable  (path_enable && shift),\$$/    .enable  (path_enable \&\& 1'b1),/" rtl/gfsk_filter.sv > $(1)/rtl/gfsk_filter.sv
	$(call one_line_changed,rtl/gfsk_filter.sv,$(1)/rtl/gfsk_filter.sv)
	grep -qx "    .enable  (path_enable && 1'b1)," $(1)/rtl/gfsk_filter.sv
endef

# RUNS
line-gate-mutant:
	$(call line_gate_copy,$(LINE_GATE_DIR)/original)
	$(call line_gate_mutant_copy,$(LINE_GATE_DIR)/mutant)
	$(call line_gate_runs,$(LINE_GATE_DIR)/original,$(LINE_GATE_TESTS))
	$(call line_gate_runs,$(LINE_GATE_DIR)/mutant,$(LINE_GATE_TESTS))
	$(LINE_GATE_COMPARE) --original $(LINE_GATE_DIR)/original --mutant $(LINE_GATE_DIR)/mutant $(LINE_GATE_TESTS) \
		> $(LINE_GATE_DIR)/compare.txt; status=$$?; cat $(LINE_GATE_DIR)/compare.txt; exit $$status

line-gate-mutant-bad:
	$(call line_gate_copy,$(LINE_GATE_BAD_DIR)/original)
	$(call line_gate_bad_copy,$(LINE_GATE_BAD_DIR)/mutant)
	$(call line_gate_runs,$(LINE_GATE_BAD_DIR)/original,$(LINE_GATE_BAD_TESTS))
	$(call line_gate_runs,$(LINE_GATE_BAD_DIR)/mutant,$(LINE_GATE_BAD_TESTS))
	! $(LINE_GATE_COMPARE) --label bad --original $(LINE_GATE_BAD_DIR)/original --mutant $(LINE_GATE_BAD_DIR)/mutant \
		$(LINE_GATE_BAD_TESTS) > $(LINE_GATE_BAD_DIR)/compare.txt
	cat $(LINE_GATE_BAD_DIR)/compare.txt
	grep -E "lines differ in [1-9]" $(LINE_GATE_BAD_DIR)/compare.txt
