# HAND-OFF VIEWS
# The chip top takes the block as a hard macro. Every view comes from FINAL_STAGE of the layout,
# which must be built first, because this include never runs a layout stage itself.
FINAL_STAGE ?= 7_eco
FINAL_ODB = $(PNR_DIR)/$(FINAL_STAGE).odb
FINAL_DEF = $(PNR_DIR)/$(FINAL_STAGE).def
FINAL_GDS = $(PNR_DIR)/$(FINAL_STAGE).gds

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/lib/$(TOP)_$(model).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(TOP)_$(mode).sdc)
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).pg.v
HANDOFF_BUDGETS := $(HANDOFF_WORK)/budgets.tsv
HANDOFF_SOURCES_AS_READ := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode)_source.sdc)
HANDOFF_SPARES := $(HANDOFF_DIR)/spares.tsv
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LEF) \
	$(HANDOFF_LIBS) $(HANDOFF_DIR)/hold_inventory.rst $(HANDOFF_SPARES)

# The layout tool's own extraction of 7_eco gave 9.8% more net capacitance at ss than sign-off's
# (1,256.5 against 1,144.7 pF). OpenROAD reads the final DEF and extracts as sign-off does.
HANDOFF_EXTRACT := openroad -threads $(PNR_THREADS) -no_splash -exit

.PHONY: handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-spares-bad handoff-doc handoff-doc-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SOURCES_AS_READ)

# FINAL DATABASE
# Its sum changes only with the content of the final layout, which is checked for but not built.
$(HANDOFF_WORK)/inputs.sum: FORCE
	@for file in $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(SRAM_LIBS) $(SRAM_LEFS); do \
		test -f $$file || { echo "handoff: $$file is missing; build the final layout first"; exit 1; }; \
	done
	$(call update_sum,$(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(SRAM_LIBS) $(SRAM_LEFS))

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sum
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/hold_inventory.rst: runs/hold_inventory.rst
	@mkdir -p $(@D)
	cp $< $@

# SPARE CELLS
# Every spare cell with its origin, and each group's tie nets. The list is written only when every
# group holds the mix of the settings.
HANDOFF_SPARE_LIST = python3 scripts/handoff_spares.py --settings flow/settings.tcl

$(HANDOFF_SPARES): $(HANDOFF_WORK)/inputs.sum flow/settings.tcl scripts/handoff_spares.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(HANDOFF_SPARE_LIST) --def $(FINAL_DEF) --out $@

# PARASITICS
$(HANDOFF_DIR)/spef/$(TOP)_%.spef: $(HANDOFF_WORK)/inputs.sum flow/handoff_spef.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$@ \
		$(HANDOFF_EXTRACT) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1

# ABSTRACT AND NETLISTS
$(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_WORK)/pins.tsv &: $(HANDOFF_WORK)/inputs.sum flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_STAGE=$(FINAL_STAGE) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PINS=$(HANDOFF_WORK)/pins.tsv \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/$(TOP).pg.v \
		$(call run_pnr,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log)

# BUDGETS
$(HANDOFF_BUDGETS): $(SIGNOFF_CONFIG) signoff/hwange_txa.limits.toml scripts/handoff_budgets.py
	@mkdir -p $(@D)
	python3 scripts/handoff_budgets.py $(SIGNOFF_CONFIG) --modes $(HANDOFF_MODES) > $@

# HAND-OFF SDC
# The mode's constraints with their reference pins written out, and the same constraints as the
# timer held them after reading the source, for the check to compare against.
# $(call handoff_sdc,MODE,ROLE,SDC,AS READ,LOG[,REPORT])
handoff_sdc = HANDOFF_MODE=$(1) HANDOFF_ROLE=$(2) HANDOFF_SDC=$(3) HANDOFF_AS_READ=$(4) \
	HANDOFF_SOURCE_SDC=constraints/$(1).sdc HANDOFF_SOURCE_AS_READ=$(HANDOFF_WORK)/sdc_$(1)_source.sdc \
	HANDOFF_REPORT=$(6) HANDOFF_ODB=$(FINAL_ODB) HANDOFF_STAGE=$(FINAL_STAGE) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(TOP)_%s.spef $(call run_pnr,flow/handoff_sdc.tcl,$(5))

$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc $(HANDOFF_WORK)/sdc_%_source.sdc: $(HANDOFF_WORK)/inputs.sum $(HANDOFF_SPEFS) \
		constraints/%.sdc flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)
	$(call handoff_sdc,$*,write,$(HANDOFF_DIR)/sdc/$(TOP)_$*.sdc,$(HANDOFF_WORK)/sdc_$*_source.sdc,$(HANDOFF_WORK)/sdc_$*.log)

# TIMING MODELS AND FIGURES
# Each corner and mode in a session of its own. Models come from the constraints without their
# set_driving_cell line, because the driver of the clock ports would count into every arc.
$(HANDOFF_WORK)/%_model.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

# $(call handoff_timing,MODE,CORNER,SDC,FIGURES,MODEL,ACTIVITY,LOG[,DATABASE])
handoff_timing = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_FIGURES=$(4) HANDOFF_MODEL=$(5) \
	HANDOFF_ACTIVITY=$(6) HANDOFF_ODB=$(or $(8),$(FINAL_ODB)) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(TOP)_$(2).spef HANDOFF_BUDGETS=$(HANDOFF_BUDGETS) \
	HANDOFF_STAGE=$(if $(8),$(basename $(notdir $(8))),$(FINAL_STAGE)) $(call run_pnr,flow/handoff_timing.tcl,$(7))

HANDOFF_TIMING_INPUTS = $(HANDOFF_WORK)/inputs.sum $(HANDOFF_BUDGETS) flow/handoff_timing.tcl

# The model session also writes the block's own figures without the input drivers, which the
# loading check compares with. The figures of the project's constraints feed the notes.
define handoff_model_rules
$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib $(HANDOFF_WORK)/model_$(1)_$(2).tsv &: $(HANDOFF_TIMING_INPUTS) \
		$(HANDOFF_DIR)/spef/$(TOP)_$(2).spef $(HANDOFF_WORK)/$(1)_model.sdc
	@mkdir -p $(HANDOFF_DIR)/lib
	$$(call handoff_timing,$(1),$(2),$(HANDOFF_WORK)/$(1)_model.sdc,$(HANDOFF_WORK)/model_$(1)_$(2).tsv,$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib,,$(HANDOFF_WORK)/model_$(1)_$(2).log)

$(HANDOFF_WORK)/figures_$(1)_$(2).tsv: $(HANDOFF_TIMING_INPUTS) $(HANDOFF_DIR)/spef/$(TOP)_$(2).spef constraints/$(1).sdc
	$$(call handoff_timing,$(1),$(2),constraints/$(1).sdc,$$@,,,$(HANDOFF_WORK)/figures_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rules,$(mode),$(corner)))))

# POWER
# The workload's activity, as a sign-off run measured it on the routed netlist, at each corner.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_ACTIVITY = $(HANDOFF_SIGNOFF)/activity/activity.tcl

$(HANDOFF_WORK)/power_%.tsv: $(HANDOFF_TIMING_INPUTS) $(HANDOFF_DIR)/spef/$(TOP)_%.spef $(HANDOFF_ACTIVITY)
	$(call handoff_timing,func,$*,constraints/func.sdc,$@,,$(HANDOFF_ACTIVITY),$(HANDOFF_WORK)/power_$*.log)

$(HANDOFF_ACTIVITY):
	@echo "handoff: $@ is missing; run sign-off's power check on this layout and name its folder in HANDOFF_SIGNOFF"
	@exit 1

# LOADING CHECK
# An empty top reads the abstract and one model with the kit's libraries, places the block, checks
# its outline, pins and obstructions against the plan, and times each port group against the
# specification's budget, as the model and as the block itself saw it. The groups are timed with
# ideal input edges and again through the mode's driving cell, against the block's figures without
# and with it. Each hand-off SDC is read alone, and what the timer then holds must equal what it
# held from the project's constraints. Every report ends in its verdict, so a session that stopped
# early has none.
$(HANDOFF_WORK)/%_drive.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -E '^set_driving_cell |^set_load .*\[all_inputs\]' $< > $@.new
	test $$(grep -c '^set_driving_cell' $@.new) -eq 1 && test $$(grep -c '^set_load' $@.new) -eq 1
	mv $@.new $@

HANDOFF_DRIVES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_drive.sdc)

# $(call handoff_check,MODEL,LEF,LIB,REPORT,LOG[,FIGURES FOLDER])
handoff_check = HANDOFF_MODE=$(word 1,$(subst _, ,$(1))) HANDOFF_CORNER=$(word 2,$(subst _, ,$(1))) \
	HANDOFF_LEF=$(2) HANDOFF_LIB=$(3) HANDOFF_REPORT=$(4) HANDOFF_TOP_DEF=$(4:.rpt=.def) \
	HANDOFF_FIGURES=$(or $(6),$(HANDOFF_WORK))/model_$(1).tsv HANDOFF_DRIVEN_FIGURES=$(or $(6),$(HANDOFF_WORK))/figures_$(1).tsv \
	HANDOFF_DRIVE=$(HANDOFF_WORK)/$(word 1,$(subst _, ,$(1)))_drive.sdc HANDOFF_BUDGETS=$(HANDOFF_BUDGETS) \
	$(call run_pnr,flow/handoff_check.tcl,$(5))

HANDOFF_CHECKS := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/check_$(model).rpt) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check_sdc_$(mode).rpt)

$(HANDOFF_WORK)/check_sdc_%.rpt: $(HANDOFF_DIR)/sdc/$(TOP)_%.sdc $(HANDOFF_WORK)/sdc_%_source.sdc flow/handoff_sdc.tcl
	$(call handoff_sdc,$*,check,$<,$(HANDOFF_WORK)/sdc_$*_handoff.sdc,$(HANDOFF_WORK)/check_sdc_$*.log,$@)

$(HANDOFF_WORK)/check_%.rpt: $(HANDOFF_LEF) $(HANDOFF_DIR)/lib/$(TOP)_%.lib $(HANDOFF_WORK)/model_%.tsv \
		$(HANDOFF_WORK)/figures_%.tsv $(HANDOFF_DRIVES) $(HANDOFF_BUDGETS) flow/handoff_check.tcl
	$(call handoff_check,$*,$(HANDOFF_LEF),$(HANDOFF_DIR)/lib/$(TOP)_$*.lib,$@,$(HANDOFF_WORK)/check_$*.log)

# $(call check_verdict,REPORTS)
check_verdict = failed=$$(grep -L '^handoff-check: .* PASS$$' $(1)); \
	test -z "$$failed" || { grep -h '^FAIL' $$failed; echo "handoff-check: no pass in" $$failed; exit 1; }

handoff-check: $(HANDOFF_CHECKS)
	@cat $^
	@$(call check_verdict,$^)

# Three spoiled copies must each fail with their own fault and no other: the abstract with
# res_valid moved to the east edge, the ss model of func without the setup arc of res_ready, and
# the hand-off SDC of func without the hold exception of rst_n. The views that they come from pass.
HANDOFF_BAD_LIB := $(HANDOFF_DIR)/lib/$(TOP)_func_ss.lib
BAD_LEF_FAULT := pin res_valid lies on the east edge, planned north
BAD_LIB_FAULT := res_ready (in) has no setup arc in $(TOP)_func_ss
BAD_SDC_FAULT := the hand-off SDC of func as read differs from constraints/func.sdc

# $(call single_fault,REPORT,FAULT)
single_fault = grep -q '^handoff-check: .* FAIL' $(1) && test $$(grep -c '^FAIL' $(1)) -eq 1 && grep -F "FAIL $(2)" $(1)

handoff-check-bad: $(HANDOFF_WORK)/check_func_ss.rpt $(HANDOFF_WORK)/check_sdc_func.rpt $(HANDOFF_WORK)/sdc_func_source.sdc
	@$(call check_verdict,$(filter %.rpt,$^))
	rm -rf $(HANDOFF_BAD)/check
	mkdir -p $(HANDOFF_BAD)/check
	python3 scripts/handoff_spoil.py lef --pin res_valid --edge east $(HANDOFF_LEF) > $(HANDOFF_BAD)/check/$(TOP).lef
	$(call handoff_check,func_ss,$(HANDOFF_BAD)/check/$(TOP).lef,$(HANDOFF_BAD_LIB),$(HANDOFF_BAD)/check/check_lef.rpt,$(HANDOFF_BAD)/check/check_lef.log)
	$(call single_fault,$(HANDOFF_BAD)/check/check_lef.rpt,$(BAD_LEF_FAULT))
	python3 scripts/handoff_spoil.py lib --pin res_ready --timing-type setup_rising $(HANDOFF_BAD_LIB) > $(HANDOFF_BAD)/check/$(TOP)_func_ss.lib
	$(call handoff_check,func_ss,$(HANDOFF_LEF),$(HANDOFF_BAD)/check/$(TOP)_func_ss.lib,$(HANDOFF_BAD)/check/check_lib.rpt,$(HANDOFF_BAD)/check/check_lib.log)
	$(call single_fault,$(HANDOFF_BAD)/check/check_lib.rpt,$(BAD_LIB_FAULT))
	grep -v '^set_false_path -hold -from \[get_ports rst_n\]' $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc > $(HANDOFF_BAD)/check/$(TOP)_func.sdc
	! cmp -s $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc $(HANDOFF_BAD)/check/$(TOP)_func.sdc
	$(call handoff_sdc,func,check,$(HANDOFF_BAD)/check/$(TOP)_func.sdc,$(HANDOFF_BAD)/check/sdc_func_handoff.sdc,$(HANDOFF_BAD)/check/check_sdc.log,$(HANDOFF_BAD)/check/check_sdc.rpt)
	$(call single_fault,$(HANDOFF_BAD)/check/check_sdc.rpt,$(BAD_SDC_FAULT))
	grep -A2 '^FAIL' $(HANDOFF_BAD)/check/check_sdc.rpt

# Two more spoiled inputs must each fail with their own fault and no other. A copy of the final
# layout with smaller delay cells on every scan_in (HANDOFF_SPOIL_CELL, one step down the delay
# ladder from the cell that the ECO stage replaces) misses the scan_in hold budget of shift at ss
# with ideal edges, though not through the driver, whose delay and slew add to the hold. The ss
# model of func without the load of res_ready reads more setup slack through the driver than the
# block has, which only the driven pass can see.
HANDOFF_SPOIL_CELL := sky130_fd_sc_hd__clkdlybuf4s15_2
HANDOFF_BAD_DRIVE := $(HANDOFF_BAD)/drive
HANDOFF_SPOILED_ODB := $(HANDOFF_BAD_DRIVE)/scan_in_spoiled.odb
BAD_CELL_FAULT := scan_in* (in) misses its hold budget by
BAD_LOAD_FAULT := res_ready (in) setup slack is

handoff-check-drive-bad: $(HANDOFF_WORK)/check_func_ss.rpt $(HANDOFF_WORK)/check_shift_ss.rpt $(HANDOFF_WORK)/shift_model.sdc
	@$(call check_verdict,$(filter %.rpt,$^))
	rm -rf $(HANDOFF_BAD_DRIVE)
	mkdir -p $(HANDOFF_BAD_DRIVE)
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SPOIL_CELL=$(HANDOFF_SPOIL_CELL) HANDOFF_SPOILED_ODB=$(HANDOFF_SPOILED_ODB) \
		$(call run_pnr,flow/handoff_spoil_cells.tcl,$(HANDOFF_BAD_DRIVE)/spoil.log)
	$(call handoff_timing,shift,ss,$(HANDOFF_WORK)/shift_model.sdc,$(HANDOFF_BAD_DRIVE)/model_shift_ss.tsv,$(HANDOFF_BAD_DRIVE)/$(TOP)_shift_ss.lib,,$(HANDOFF_BAD_DRIVE)/model.log,$(HANDOFF_SPOILED_ODB))
	$(call handoff_timing,shift,ss,constraints/shift.sdc,$(HANDOFF_BAD_DRIVE)/figures_shift_ss.tsv,,,$(HANDOFF_BAD_DRIVE)/figures.log,$(HANDOFF_SPOILED_ODB))
	$(call handoff_check,shift_ss,$(HANDOFF_LEF),$(HANDOFF_BAD_DRIVE)/$(TOP)_shift_ss.lib,$(HANDOFF_BAD_DRIVE)/check_cells.rpt,$(HANDOFF_BAD_DRIVE)/check_cells.log,$(HANDOFF_BAD_DRIVE))
	$(call single_fault,$(HANDOFF_BAD_DRIVE)/check_cells.rpt,$(BAD_CELL_FAULT))
	python3 scripts/handoff_spoil.py load --pin res_ready --capacitance 0 $(HANDOFF_BAD_LIB) > $(HANDOFF_BAD_DRIVE)/$(TOP)_func_ss.lib
	$(call handoff_check,func_ss,$(HANDOFF_LEF),$(HANDOFF_BAD_DRIVE)/$(TOP)_func_ss.lib,$(HANDOFF_BAD_DRIVE)/check_load.rpt,$(HANDOFF_BAD_DRIVE)/check_load.log)
	$(call single_fault,$(HANDOFF_BAD_DRIVE)/check_load.rpt,$(BAD_LOAD_FAULT))
	grep -F "through $(TOP)_func_ss driven by" $(HANDOFF_BAD_DRIVE)/check_load.rpt

# Three spoiled copies of the final DEF must each fail with their own fault and write no list: one
# without the cells of the first sample interface group, whose tie nets stay, one without any spare
# cell, and one with the first spare unplaced.
HANDOFF_BAD_SPARES := $(HANDOFF_BAD)/spares

# $(call spares_fault,NAME,MESSAGE)
spares_fault = ! $(HANDOFF_SPARE_LIST) --def $(HANDOFF_BAD_SPARES)/$(1).def --out $(HANDOFF_BAD_SPARES)/$(1).tsv \
		> $(HANDOFF_BAD_SPARES)/$(1).log 2>&1 && \
	test ! -e $(HANDOFF_BAD_SPARES)/$(1).tsv && grep -F "$(2)" $(HANDOFF_BAD_SPARES)/$(1).log

handoff-spares-bad: $(HANDOFF_SPARES)
	rm -rf $(HANDOFF_BAD_SPARES)
	mkdir -p $(HANDOFF_BAD_SPARES)
	group=$$(awk -F'\t' '$$1 == "cell" && $$4 == "smp_if" {print $$3; exit}' $<) && test -n "$$group" && \
	grep -v "^ *- spare_$${group}_smp_if_" $(FINAL_DEF) > $(HANDOFF_BAD_SPARES)/group.def && \
	$(call spares_fault,group,FAIL group $$group holds 0 of the) && \
	test $$(grep -c FAIL $(HANDOFF_BAD_SPARES)/group.log) -eq 1
	sed '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_/d}' $(FINAL_DEF) > $(HANDOFF_BAD_SPARES)/none.def
	$(call spares_fault,none,holds no spare cell)
	sed '0,/^\( *- spare_[^ ]* [^ ]*\) + [A-Z]* ( [-0-9]* [-0-9]* ) [A-Z]* ;/s//\1 + UNPLACED ;/' $(FINAL_DEF) \
		> $(HANDOFF_BAD_SPARES)/unplaced.def
	$(call spares_fault,unplaced,+ UNPLACED ;)

# INTEGRATION NOTES
# The tables of doc/integration.rst, from the views, the timing sessions of the project's
# constraints, the loading check and the sign-off run of the same layout. Every table names the run.
# A failed loading check is written into the notes with its faults, so handoff-doc reads the
# reports and does not wait for handoff-check to pass.
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_FIGURES := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/figures_$(model).tsv)
HANDOFF_POWER := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/power_$(corner).tsv)
HANDOFF_DOC_INPUTS := $(HANDOFF_CHECKS) $(HANDOFF_FIGURES) $(HANDOFF_POWER) $(HANDOFF_WORK)/pins.tsv $(HANDOFF_SPARES) \
	$(HANDOFF_BUDGETS) $(HANDOFF_LEF) scripts/handoff_tables.py

# $(call handoff_tables,DOC,WORK)
handoff_tables = python3 scripts/handoff_tables.py --doc $(1) --handoff $(HANDOFF_DIR) --work $(2) \
	--signoff $(HANDOFF_SIGNOFF) --chains $(PNR_DIR)/reports/2_2_scan_chains.rpt --chain-cells $(PNR_DIR)/scan_chains.tsv \
	--run "$(HANDOFF_RUN) (layout $(PNR_DIR)/$(FINAL_STAGE))"

handoff-doc: $(HANDOFF_DOC_INPUTS)
	$(call handoff_tables,doc/integration.rst,$(HANDOFF_WORK))

# The tables must not be written from figures that lack a section: here the func figures at ss
# without their port groups. The notes must stay as they were.
handoff-doc-bad: $(HANDOFF_DOC_INPUTS)
	rm -rf $(HANDOFF_BAD)/doc
	mkdir -p $(HANDOFF_BAD)/doc/work
	cp $(HANDOFF_WORK)/*.tsv $(HANDOFF_WORK)/*.rpt $(HANDOFF_WORK)/inputs.sum $(HANDOFF_BAD)/doc/work
	cp tests/cases/handoff/figures_without_ports.tsv $(HANDOFF_BAD)/doc/work/figures_func_ss.tsv
	cp doc/integration.rst $(HANDOFF_BAD)/doc/integration.rst
	! $(call handoff_tables,$(HANDOFF_BAD)/doc/integration.rst,$(HANDOFF_BAD)/doc/work) > $(HANDOFF_BAD)/doc/tables.log 2>&1
	grep "figures_func_ss.tsv has no port line" $(HANDOFF_BAD)/doc/tables.log
	cmp doc/integration.rst $(HANDOFF_BAD)/doc/integration.rst
