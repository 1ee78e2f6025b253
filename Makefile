include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

TOP := hwange_txa
BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
RUNTIME_SRAM_VIEWS := $(foreach sram,$(SRAMS),$(PNR_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
RUNTIME_SRAM_LEFS := $(foreach sram,$(SRAMS),$(PNR_DIR)/lef/$(sram).lef)

RTL_FILES ?= $(shell python3 scripts/rtl_files.py)
FUNC_SDC := constraints/func.sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v

export DESIGN_TOP := $(TOP)
export RTL_FILES
export SYNTH_THREADS
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_REPORTS := $(SYNTH_DIR)
export SYNTH_NETLIST := $(NETLIST)
export SYNTH_STAGES := $(SYNTH_DIR)/stages
export SYNTH_LIBS := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEWS)
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0
export PNR_DIR
export FUNC_SDC
export NETLIST
export SRAM_LIBS := $(RUNTIME_SRAM_VIEWS)
export SRAM_LEFS := $(RUNTIME_SRAM_LEFS)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/extract.tcl flow/wire_rc.tcl tools/tools.mk $(FUNC_SDC)

.PHONY: synth floorplan place cts route finish gds gds-bad eco corner-figures clock-budget head-estimate pictures check-floorplan check-floorplan-bad check-floorplan-spares-bad clean-pnr FORCE

# The ECO stage is the last stage of the layout: the GDS, the sign-off files and the checks of the
# routed design take its database.
FINAL_STAGE := 7_eco

synth: $(NETLIST)
floorplan: $(PNR_DIR)/2_3_pdn.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
finish: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/$(FINAL_STAGE).gds
eco: $(PNR_DIR)/7_eco.odb

# INPUT SUMS
# A stage's sum file changes only when the content of its inputs does, so a stage whose
# inputs were rewritten unchanged is not run again.
define update_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { python3 scripts/rtl_files.py; exit 1; }
	$(call update_sum,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) tools/tools.mk,dont_use $(DONT_USE_CELLS))

$(PNR_DIR)/floorplan.sum: $(NETLIST) $(RUNTIME_SRAM_VIEWS) $(RUNTIME_SRAM_LEFS) FORCE
	$(call update_sum,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_twins.tcl $(RUNTIME_SRAM_VIEWS) $(RUNTIME_SRAM_LEFS))

$(PNR_DIR)/scan.sum: $(PNR_DIR)/2_1_floorplan.odb FORCE
	$(call update_sum,$(PNR_DIR)/2_1_floorplan.odb $(FLOW_COMMON) flow/scan.tcl flow/scan_twins.tcl)

$(PNR_DIR)/pdn.sum: $(PNR_DIR)/2_2_scan.odb FORCE
	$(call update_sum,$(PNR_DIR)/2_2_scan.odb $(FLOW_COMMON) flow/pdn.tcl)

$(PNR_DIR)/place.sum: $(PNR_DIR)/2_3_pdn.odb FORCE
	$(call update_sum,$(PNR_DIR)/2_3_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl)

$(PNR_DIR)/cts.sum: $(PNR_DIR)/3_place.odb FORCE
	$(call update_sum,$(PNR_DIR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/clock_tree.tcl)

$(PNR_DIR)/route.sum: $(PNR_DIR)/4_cts.odb FORCE
	$(call update_sum,$(PNR_DIR)/4_cts.odb $(FLOW_COMMON) flow/route.tcl)

$(PNR_DIR)/finish.sum: $(PNR_DIR)/5_route.odb FORCE
	$(call update_sum,$(PNR_DIR)/5_route.odb $(FLOW_COMMON) flow/finish.tcl)

$(PNR_DIR)/gds.sum: $(PNR_DIR)/$(FINAL_STAGE).def FORCE
	$(call update_sum,$(PNR_DIR)/$(FINAL_STAGE).def scripts/gds_merge.py $(RUNTIME_SRAM_LEFS))

$(PNR_DIR)/eco.sum: $(PNR_DIR)/6_final.odb FORCE
	$(call update_sum,$(PNR_DIR)/6_final.odb $(FLOW_COMMON) flow/eco.tcl flow/clock_tree.tcl flow/antenna_check.tcl flow/antenna_eco.tcl)

# SYNTHESIS
$(NETLIST): $(SYNTH_DIR)/synth.sum
	$(call run_synth,$(SYNTH_DIR)/synth.log)

# RUN-TIME SRAM VIEWS
# The address and mask pins lose their 0.04 ns limit so that repair can finish. The SDC holds them instead.
$(PNR_DIR)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# RUN-TIME SRAM ABSTRACTS
# Every input pin gets a gate area, so that antenna repair protects the nets into the macros.
SRAM_ANTENNA_GATE_AREA := 0.06

$(PNR_DIR)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;" }' $< > $@

# LAYOUT STAGES
$(PNR_DIR)/2_1_floorplan.odb: $(PNR_DIR)/floorplan.sum
	$(call run_pnr,flow/floorplan.tcl,$(PNR_DIR)/2_1_floorplan.log)

$(PNR_DIR)/2_2_scan.odb: $(PNR_DIR)/scan.sum
	$(call run_pnr,flow/scan.tcl,$(PNR_DIR)/2_2_scan.log)

$(PNR_DIR)/2_3_pdn.odb: $(PNR_DIR)/pdn.sum
	$(call run_pnr,flow/pdn.tcl,$(PNR_DIR)/2_3_pdn.log)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/place.sum
	$(call run_pnr,flow/place.tcl,$(PNR_DIR)/3_place.log)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/cts.sum
	$(call run_pnr,flow/cts.tcl,$(PNR_DIR)/4_cts.log)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/route.sum
	$(call run_pnr,flow/route.tcl,$(PNR_DIR)/5_route.log)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/finish.sum
	$(call run_pnr,flow/finish.tcl,$(PNR_DIR)/6_final.log)

$(PNR_DIR)/6_final.def: $(PNR_DIR)/6_final.odb

# The router's antenna check passed a net into an SRAM pin that the open checker, which sign-off
# runs, failed (side area 507.87 against 400 on met3, run 7c48483-release). So the open checker
# stands in after the ECO, its violations get a diode at the gate by a second ECO, and the stage
# stops unless the open checker then finds none.
ANTENNA_CHECK = openroad -threads $(PNR_THREADS) -no_splash -exit flow/antenna_check.tcl

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/eco.sum
	$(call run_pnr,flow/eco.tcl,$(PNR_DIR)/7_eco.log)
	ANTENNA_DEF=$(PNR_DIR)/7_1_eco.def ANTENNA_REPORT=$(PNR_DIR)/reports/7_1_eco_antennas_open.rpt \
		$(ANTENNA_CHECK) > $(PNR_DIR)/7_1_eco_antenna_check.log 2>&1
	grep "antenna check:" $(PNR_DIR)/7_1_eco_antenna_check.log
	ANTENNA_REPORT=$(PNR_DIR)/reports/7_1_eco_antennas_open.rpt $(call run_pnr,flow/antenna_eco.tcl,$(PNR_DIR)/7_2_antenna_eco.log)
	ANTENNA_DEF=$(PNR_DIR)/7_eco.def ANTENNA_REPORT=$(PNR_DIR)/reports/7_eco_antennas_open.rpt \
		$(ANTENNA_CHECK) > $(PNR_DIR)/7_eco_antenna_check.log 2>&1
	grep "antenna check: 0 violations" $(PNR_DIR)/7_eco_antenna_check.log || { rm -f $@; exit 1; }

$(PNR_DIR)/7_eco.def: $(PNR_DIR)/7_eco.odb

# GDS
# KLayout streams the final DEF and merges the kit's layouts of the cells and the SRAMs.
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# $(call gds_merge,DEF,GDS,LOG)
gds_merge = python3 scripts/gds_merge.py --def $(1) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach lef,$(RUNTIME_SRAM_LEFS),--lef $(lef)) \
	$(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) --out $(2) > $(3) 2>&1

$(PNR_DIR)/$(FINAL_STAGE).gds: $(PNR_DIR)/gds.sum
	$(call gds_merge,$(PNR_DIR)/$(FINAL_STAGE).def,$@,$(PNR_DIR)/$(FINAL_STAGE)_gds.log)

# The merge must stop when a cell of the DEF has no layout, here the SRAMs left out.
gds-bad: $(PNR_DIR)/$(FINAL_STAGE).def
	! python3 scripts/gds_merge.py --def $(PNR_DIR)/$(FINAL_STAGE).def --tech $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach lef,$(RUNTIME_SRAM_LEFS),--lef $(lef)) --gds $(CELL_GDS) --out $(PNR_DIR)/gds_bad.gds

# CORNER FIGURES
# Clock insertion and skew, setup and hold of FIGURES_STAGE, one session a corner.
FIGURES_STAGE ?= 4_cts
FIGURES_CORNERS := slow typical fast

corner-figures: $(PNR_DIR)/$(FIGURES_STAGE).odb
	@mkdir -p $(PNR_DIR)/reports
	$(foreach corner,$(FIGURES_CORNERS),FIGURES_STAGE=$(FIGURES_STAGE) FIGURES_CORNER=$(corner) \
		FIGURES_REPORT=$(PNR_DIR)/reports/$(FIGURES_STAGE)_$(corner).rpt \
		$(call run_pnr,scripts/corner_figures.tcl,$(PNR_DIR)/$(FIGURES_STAGE)_$(corner).log) &&) true
	cat $(foreach corner,$(FIGURES_CORNERS),$(PNR_DIR)/reports/$(FIGURES_STAGE)_$(corner).rpt)

# The latest and the earliest clk_core and clk_smp sink of FIGURES_STAGE at ss, stage by stage,
# and the latest sink of each class in scripts/clock_budget_classes.tsv.
clock-budget: $(PNR_DIR)/$(FIGURES_STAGE).odb scripts/clock_budget_classes.tsv
	@mkdir -p $(PNR_DIR)/reports
	BUDGET_STAGE=$(FIGURES_STAGE) BUDGET_CLASSES=scripts/clock_budget_classes.tsv BUDGET_REPORT=$(PNR_DIR)/reports/$(FIGURES_STAGE)_clock_budget.rpt \
		$(call run_pnr,scripts/clock_budget.tcl,$(PNR_DIR)/$(FIGURES_STAGE)_clock_budget.log)
	cat $(PNR_DIR)/reports/$(FIGURES_STAGE)_clock_budget.rpt

# HEAD ESTIMATE
# Every head's arrival at ss on the clock tree stage's estimate against the routed and extracted
# FIGURES_STAGE, one table row a head.
head-estimate: $(PNR_DIR)/4_cts.odb $(PNR_DIR)/$(FIGURES_STAGE).odb
	@mkdir -p $(PNR_DIR)/reports
	$(foreach stage,4_cts $(FIGURES_STAGE),HEADS_STAGE=$(stage) HEADS_REPORT=$(PNR_DIR)/reports/$(stage)_heads.tsv \
		$(call run_pnr,scripts/head_arrivals.tcl,$(PNR_DIR)/$(stage)_heads.log) &&) true
	python3 scripts/head_estimate.py $(PNR_DIR)/reports/4_cts_heads.tsv $(PNR_DIR)/reports/$(FIGURES_STAGE)_heads.tsv \
		> $(PNR_DIR)/reports/head_estimate.txt
	tail -1 $(PNR_DIR)/reports/head_estimate.txt

# PICTURES
# The pictures draw the stage files that PNR_DIR already holds and never start a stage, so a
# missing file stops the script, not the flow.
PICTURE_DIR = $(PNR_DIR)/reports
PICTURES := layout.png clock_tree.png congestion.png spares.png
PICTURES_WORK ?= $(BUILD)/pictures_work
PICTURE_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(RUNTIME_SRAM_LEFS)

.PHONY: pictures-doc pictures-bad

pictures:
	@mkdir -p $(PICTURE_DIR)
	python3 scripts/layout_picture.py metals --gds $(PNR_DIR)/$(FINAL_STAGE).gds --settings flow/settings.tcl \
		$(foreach sram,$(SRAMS),--macro $(sram)) --width 400 --out $(PICTURE_DIR)/layout.png
	python3 scripts/clock_picture.py --def $(PNR_DIR)/$(FINAL_STAGE).def $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
		--width 600 --out $(PICTURE_DIR)/clock_tree.png
	python3 scripts/layout_picture.py cells --def $(PNR_DIR)/5_1_grt.def $(foreach lef,$(RUNTIME_SRAM_LEFS),--lef $(lef)) \
		--congestion $(PNR_DIR)/reports/5_1_congestion.rpt --scale 3 --out $(PICTURE_DIR)/congestion.png
	python3 scripts/layout_picture.py cells --def $(PNR_DIR)/$(FINAL_STAGE).def $(foreach lef,$(RUNTIME_SRAM_LEFS),--lef $(lef)) \
		--mark spare_ --scale 3 --out $(PICTURE_DIR)/spares.png

pictures-doc: pictures
	cp $(foreach picture,$(PICTURES),$(PICTURE_DIR)/$(picture)) doc/pictures/

# Each script must stop without a picture on a GDS cut short, on the placed stage, which has no
# clock tree yet, and on a congestion report cut inside a record.
pictures-bad:
	@mkdir -p $(PICTURES_WORK)
	rm -f $(PICTURES_WORK)/bad_*.png
	head -c 1000000 $(PNR_DIR)/$(FINAL_STAGE).gds > $(PICTURES_WORK)/bad_cut.gds
	! python3 scripts/layout_picture.py metals --gds $(PICTURES_WORK)/bad_cut.gds --settings flow/settings.tcl \
		$(foreach sram,$(SRAMS),--macro $(sram)) --out $(PICTURES_WORK)/bad_layout.png 2> $(PICTURES_WORK)/bad_layout.log
	grep "Unexpected end-of-file" $(PICTURES_WORK)/bad_layout.log
	! python3 scripts/clock_picture.py --def $(PNR_DIR)/3_place.def $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
		--out $(PICTURES_WORK)/bad_clock_tree.png 2> $(PICTURES_WORK)/bad_clock_tree.log
	grep "has no clk_core trunk" $(PICTURES_WORK)/bad_clock_tree.log
	head -n 1001 $(PNR_DIR)/reports/5_1_congestion.rpt > $(PICTURES_WORK)/bad_congestion.rpt
	! python3 scripts/layout_picture.py cells --def $(PNR_DIR)/5_1_grt.def --congestion $(PICTURES_WORK)/bad_congestion.rpt \
		--out $(PICTURES_WORK)/bad_congestion.png 2> $(PICTURES_WORK)/bad_congestion.log
	grep "cut short" $(PICTURES_WORK)/bad_congestion.log
	test -z "$$(ls $(PICTURES_WORK)/bad_*.png 2> /dev/null)"

# CHECKS
CHECK_DEF ?= $(PNR_DIR)/3_place.def
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),--lef $(SRAM_DIR)/lef/$(sram).lef)

check-floorplan: $(CHECK_DEF)
	$(CHECK_FLOORPLAN) --def $(CHECK_DEF)

# The checker must pass a sound excerpt of the slot buffer and its pins, and reject three spoiled
# copies of it. In the first u_sram_a2 is turned with clk0 toward the core edge. In the second
# u_sram_a0 enters its routing strip, u_sram_b1 narrows its channel, a cell sits in a halo,
# res_valid moved to the south edge, apb_pready to met5 and clk_core back to the middle of the west
# edge, 652.5 um below its planned height. The third holds the slot buffer twice,
# 7.4 mm2 with halos.
EXCERPT_CHECKS := orientation,strips,keepouts,channels,pins,layers

check-floorplan-bad:
	$(CHECK_FLOORPLAN) --checks $(EXCERPT_CHECKS) --def tests/cases/floorplan/sram_rows_good.def
	! $(CHECK_FLOORPLAN) --checks $(EXCERPT_CHECKS) --def tests/cases/floorplan/sram_turned_outward.def
	! $(CHECK_FLOORPLAN) --checks $(EXCERPT_CHECKS) --def tests/cases/floorplan/strip_channel_pins_bad.def
	! $(CHECK_FLOORPLAN) --checks area --def tests/cases/floorplan/area_over.def

# The spare check must fail on the placed design with the sample interface's group taken out.
check-floorplan-spares-bad: $(PNR_DIR)/3_place.def
	grep -v '^ *- spare_[0-9]*_smp_if_' $< > $(PNR_DIR)/spares_bad.def
	! $(CHECK_FLOORPLAN) --checks spares --def $(PNR_DIR)/spares_bad.def

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.odb

clean-pnr:
	rm -rf $(PNR_DIR)

# WIRE MODEL
# flow/wire_rc.tcl is fitted at each corner to sign-off's parasitics of that corner of the final
# stage, and the flow's own extraction of that stage must agree with them on long nets at slow and
# fast. RC_SIGNOFF is the sign-off run's folder.
RC_DIR := $(BUILD)/rc_correlation
RC_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
RC_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
rc_spef = $(RC_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(filter $(1):%,$(RC_CORNERS)))).spef
RC_CORNER_NAMES := $(foreach pair,$(RC_CORNERS),$(firstword $(subst :, ,$(pair))))
RC_SPEFS = $(foreach corner,$(RC_CORNER_NAMES),$(call rc_spef,$(corner)))
RC_CORRELATION = python3 scripts/rc_correlation.py --def $(PNR_DIR)/$(FINAL_STAGE).def --lef $(TECH_LEF) \
	$(foreach lef,$(RUNTIME_SRAM_LEFS),--lef $(lef)) --build $(BUILD)

.PHONY: rc-correlation rc-correlation-bad

rc-correlation: $(PNR_DIR)/$(FINAL_STAGE).def $(PNR_DIR)/3_place.def $(RC_SPEFS)
	@mkdir -p $(RC_DIR)
	RC_DIR=$(RC_DIR) RC_STAGE=3_place RC_PARASITICS=placement RC_WIRE_RC=flow/wire_rc.tcl \
		$(call run_pnr,flow/rc_correlation.tcl,$(RC_DIR)/3_place_placement.log)
	RC_DIR=$(RC_DIR) RC_STAGE=$(FINAL_STAGE) RC_PARASITICS=extract \
		$(call run_pnr,flow/rc_correlation.tcl,$(RC_DIR)/$(FINAL_STAGE)_extract.log)
	$(RC_CORRELATION) $(foreach corner,$(RC_CORNER_NAMES),--signoff $(corner)=$(call rc_spef,$(corner))) \
		--compare extract-slow=slow:$(RC_DIR)/extract_slow.spef --compare extract-fast=fast:$(RC_DIR)/extract_fast.spef \
		--require extract-slow --require extract-fast \
		--steiner $(PNR_DIR)/3_place.def:$(RC_DIR)/3_place_placement.spef:flow/wire_rc.tcl \
		--write-tcl flow/wire_rc.tcl > $(RC_DIR)/correlation.txt 2>&1 || { cat $(RC_DIR)/correlation.txt; exit 1; }
	cat $(RC_DIR)/correlation.txt

# The platform's pattern rules give far less wire resistance than sign-off's, so the check must
# fail on them. A wire model without the fast corner's values must be refused, and so must a fit
# to sign-off's slow parasitics alone.
rc-correlation-bad: $(PNR_DIR)/$(FINAL_STAGE).def $(call rc_spef,slow)
	@mkdir -p $(RC_DIR)
	RC_DIR=$(RC_DIR) RC_STAGE=$(FINAL_STAGE) RC_PARASITICS=platform \
		$(call run_pnr,flow/rc_correlation.tcl,$(RC_DIR)/$(FINAL_STAGE)_platform.log)
	! $(RC_CORRELATION) --signoff slow=$(call rc_spef,slow) --compare platform=slow:$(RC_DIR)/$(FINAL_STAGE)_platform.spef \
		--require platform > $(RC_DIR)/bad.txt 2>&1
	grep "platform: median resistance ratio" $(RC_DIR)/bad.txt
	sed '/^        fast {$$/,/^        }$$/d' flow/wire_rc.tcl > $(RC_DIR)/wire_rc_without_fast.tcl
	! cmp -s flow/wire_rc.tcl $(RC_DIR)/wire_rc_without_fast.tcl
	! $(RC_CORRELATION) --signoff slow=$(call rc_spef,slow) --model without_fast=$(RC_DIR)/wire_rc_without_fast.tcl \
		> $(RC_DIR)/bad_model.txt 2>&1
	grep "has no values for fast on met1" $(RC_DIR)/bad_model.txt
	! $(RC_CORRELATION) --signoff slow=$(call rc_spef,slow) --write-tcl $(RC_DIR)/wire_rc_slow_only.tcl \
		> $(RC_DIR)/bad_corners.txt 2>&1
	grep "needs sign-off's parasitics at typical and fast too" $(RC_DIR)/bad_corners.txt
	test ! -e $(RC_DIR)/wire_rc_slow_only.tcl

# NPC.2 CASES
# and2_0 beside a decap and beside o21ai_0 must break npc.2 in the kit's deck, and2_1 in its place
# must not, and the marker script must reject a marker that no cell explains.
.PHONY: drc-cases

drc-cases:
	tests/cases/drc/run_cases.sh $(BUILD)/drc_cases

# FUNCTION AND EQUIVALENCE
SIGNOFF_CONFIG := signoff/hwange_txa.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
REAL_BUILD = $(shell mkdir -p $(BUILD) && realpath $(BUILD))
EQUIV_DIR = $(REAL_BUILD)/equiv

.PHONY: bench function early equiv vectors-check check-place check-route check-route-bad equiv-route clock-targets-ci ci ci-handoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_function

early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early

# The reference is written from the RTL and proved against the synthesized netlist with the
# synthesis stages as hints. Scan is held off, because the synthesized netlist has none yet.
equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call run_reference,$(EQUIV_DIR)/in/reference.v,$(EQUIV_DIR)/reference.log)
	sed "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(abspath $(lib))',)|; s|,]|]|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	$(call run_equiv,$(EQUIV_DIR),job.yaml,run.log) || { tail -5 $(EQUIV_DIR)/run.log; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/run.log

# The committed vectors must be what their generator writes.
vectors-check:
	rm -rf $(BUILD)/vectors
	python3 model/gen_cases.py --out $(BUILD)/vectors > /dev/null
	for file in $(BUILD)/vectors/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	for file in tests/cases/*.hex; do test -f $(BUILD)/vectors/$$(basename $$file) || { echo "stale $$file"; exit 1; }; done

# A placed stage must be legal, with every supply joined and every endpoint constrained.
check-place: $(PNR_DIR)/3_place.odb
	CHECK_STAGE=3_place $(call run_pnr,flow/check_stage.tcl,$(PNR_DIR)/3_place_check.log)

# The hand-off views and their loading check, spoiled cases included, add about 7 minutes.
ci: vectors-check function lane-range lane-range-bad lane-words-bad six-lanes six-lanes-bad line-gate-mutant line-gate-mutant-bad reset-sim reset-sim-bad check-floorplan-bad scan-proof-bad clock-targets-bad synth place check-place check-floorplan check-floorplan-spares-bad scan-proof early equiv gds check-route check-route-bad scan-sim scan-sim-bad equiv-route clock-targets-ci ci-handoff

ci-handoff: gds
	$(MAKE) handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-spares-bad

# SCAN SHIFT SIMULATION
# Every chain of the SCAN_STAGE netlist must shift a stream with the length that the scan stage reported.
SCAN_STAGE ?= $(FINAL_STAGE)
SCAN_NETLIST = $(PNR_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS = $(PNR_DIR)/reports/2_2_scan_chains.rpt
SCAN_BAD_DIR = $(PNR_DIR)/scan_bad
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := $(foreach sram,$(SRAMS),tb/models/$(sram).v)
chain_lengths = $(shell awk 'NR > 1 {printf "+chain%d=%d ", $$1, $$2}' $(SCAN_CHAINS))

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

$(SCAN_NETLIST): $(PNR_DIR)/$(SCAN_STAGE).odb flow/scan_netlist.tcl
	SCAN_STAGE=$(SCAN_STAGE) $(call run_pnr,flow/scan_netlist.tcl,$(PNR_DIR)/$(SCAN_STAGE)_netlist.log)

scan-sim: $(SCAN_NETLIST)
	$(call run_gate_sim,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS) $< scripts/scan_shift_tb.sv $(chain_lengths),$(PNR_DIR)/scan_sim.log)
	grep "^scan:" $(PNR_DIR)/scan_sim.log

# The bad copy cuts chain 3 in the middle, where one flop's SCD goes back to its own Q.
scan-sim-bad: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BAD_DIR)
	python3 scripts/break_scan_link.py --chains $(PNR_DIR)/scan_chains.tsv --chain 3 $< > $(SCAN_BAD_DIR)/$(SCAN_STAGE).v
	! $(call run_gate_sim,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_BAD_DIR)/$(SCAN_STAGE).v scripts/scan_shift_tb.sv $(chain_lengths),$(SCAN_BAD_DIR)/scan_sim.log)
	grep "chain 3 does not shift" $(SCAN_BAD_DIR)/scan_sim.log

# FOUR-STATE RESET SIMULATION
SIM_DIR ?= $(BUILD)/sim
RESET_BAD_DIR = $(SIM_DIR)/reset_bad

reset-sim:
	@mkdir -p $(SIM_DIR)
	$(call run_sim,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) scripts/reset_x_tb.sv,$(SIM_DIR)/reset_sim.log)
	grep "^reset:" $(SIM_DIR)/reset_sim.log

# The bad copy of the APB half resets apb_pslverr to X.
reset-sim-bad:
	@mkdir -p $(RESET_BAD_DIR)
	sed "0,/apb_pslverr <= 1'b0;/s//apb_pslverr <= 1'bx;/" rtl/apb_pclk_half.sv > $(RESET_BAD_DIR)/apb_pclk_half.sv
	! $(call run_sim,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(filter-out rtl/apb_pclk_half.sv,$(RTL_FILES)) $(RESET_BAD_DIR)/apb_pclk_half.sv scripts/reset_x_tb.sv,$(RESET_BAD_DIR)/reset_sim.log)
	grep "apb_pslverr = x" $(RESET_BAD_DIR)/reset_sim.log

# SHIFT-MODE FALSE PATH PROOF
SCAN_PROOF = python3 scripts/scan_mux_proof.py --liberty $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
PROOF_DEF ?= $(PNR_DIR)/3_place.def

.PHONY: scan-proof scan-proof-bad

scan-proof: $(PROOF_DEF)
	$(SCAN_PROOF) --def $(PROOF_DEF)

# The bad library's scan flop still passes D through while SCE is 1.
scan-proof-bad:
	! python3 scripts/scan_mux_proof.py --liberty tests/cases/scan_proof/mux_ignored.lib

# HOLD INVENTORY
# Every hold cell of INVENTORY_STAGE, timed in each mode and classed by the worst hold path through
# it, with its share of the standard-cell area against the specification's 2%.
INVENTORY_STAGE ?= $(FINAL_STAGE)
INVENTORY_RUN ?= $(shell git rev-parse --short HEAD)
INVENTORY_DIR = $(PNR_DIR)/hold_inventory
INVENTORY_MODES := func shift
INVENTORY_CELLS = $(foreach mode,$(INVENTORY_MODES),$(INVENTORY_DIR)/$(INVENTORY_STAGE)_$(mode).tsv)
HOLD_INVENTORY = python3 scripts/hold_inventory.py --stage $(INVENTORY_STAGE) --run $(INVENTORY_RUN) $(INVENTORY_CELLS)

.PHONY: hold-inventory hold-inventory-bad

$(INVENTORY_DIR)/$(INVENTORY_STAGE)_%.tsv: $(PNR_DIR)/$(INVENTORY_STAGE).odb constraints/%.sdc flow/hold_inventory.tcl \
		$(FLOW_COMMON)
	@mkdir -p $(@D)
	INVENTORY_STAGE=$(INVENTORY_STAGE) INVENTORY_MODE=$* INVENTORY_SDC=constraints/$*.sdc INVENTORY_DIR=$(INVENTORY_DIR)/$* \
		INVENTORY_CELLS=$@ $(call run_pnr,flow/hold_inventory.tcl,$(INVENTORY_DIR)/$(INVENTORY_STAGE)_$*.log)

hold-inventory: $(INVENTORY_CELLS)
	$(HOLD_INVENTORY) --limit 2 --out runs/hold_inventory.rst

# Held to a limit below the design's share, the inventory must fail.
hold-inventory-bad: $(INVENTORY_CELLS)
	! $(HOLD_INVENTORY) --limit 0.1 --out $(INVENTORY_DIR)/hold_inventory_bad.rst > $(INVENTORY_DIR)/hold_inventory_bad.txt
	grep "^FAIL hold cells take" $(INVENTORY_DIR)/hold_inventory_bad.txt

# CLOCK TARGETS
# The corner figures of FIGURES_STAGE against the specification's insertion and skew targets.
.PHONY: clock-targets clock-targets-bad

clock-targets: corner-figures
	python3 scripts/check_clock_targets.py $(foreach corner,$(FIGURES_CORNERS),$(PNR_DIR)/reports/$(FIGURES_STAGE)_$(corner).rpt)

# A good excerpt passes, and one with clk_core and clk_smp late fails.
clock-targets-bad:
	python3 scripts/check_clock_targets.py tests/cases/clock/within_targets.rpt
	! python3 scripts/check_clock_targets.py tests/cases/clock/insertion_over.rpt

# ROUTED STAGE
# The routed design must be legal and wired without opens, antennas or router rule markers. It must
# also meet setup and hold in both modes at every corner of ROUTE_CORNERS, each mode timed in one
# session on the flow's own extraction. A negative figure passes only where signoff/pending has a
# row for it, keyed route-slack-MODE-CORNER-KIND (such as route-slack-shift-fast-hold), and a
# figure that was not obtained fails.
ROUTE_MODES := func shift
ROUTE_CORNERS := slow typical fast
ROUTE_SLACK_DIR = $(PNR_DIR)/route_slack
ROUTE_SLACK_REPORTS = $(foreach mode,$(ROUTE_MODES),$(ROUTE_SLACK_DIR)/$(FINAL_STAGE)_$(mode).tsv)
CHECK_ROUTE_SLACK = python3 scripts/check_route_slack.py

# $(call route_slack,MODE,SDC,CORNERS,FOLDER,REPORT)
route_slack = CHECK_STAGE=$(FINAL_STAGE) SLACK_MODE=$(1) SLACK_SDC=$(2) SLACK_CORNERS="$(3)" SLACK_DIR=$(4) \
	SLACK_REPORT=$(5) $(call run_pnr,flow/route_slack.tcl,$(4)/route_slack.log)

$(ROUTE_SLACK_DIR)/$(FINAL_STAGE)_%.tsv: $(PNR_DIR)/$(FINAL_STAGE).odb constraints/%.sdc flow/route_slack.tcl flow/settings.tcl \
		flow/extract.tcl
	@mkdir -p $(ROUTE_SLACK_DIR)/$*
	$(call route_slack,$*,constraints/$*.sdc,$(ROUTE_CORNERS),$(ROUTE_SLACK_DIR)/$*,$@)

check-route: $(PNR_DIR)/$(FINAL_STAGE).odb $(ROUTE_SLACK_REPORTS)
	CHECK_STAGE=$(FINAL_STAGE) $(call run_pnr,flow/check_route.tcl,$(PNR_DIR)/$(FINAL_STAGE)_check.log)
	$(CHECK_ROUTE_SLACK) --pending signoff/pending $(foreach mode,$(ROUTE_MODES),--mode $(mode)) \
		$(foreach corner,$(ROUTE_CORNERS),--corner $(corner)) $(ROUTE_SLACK_REPORTS)

# A copy of the shift constraints that asks 2 ns of hold of every path must fail at the fast corner,
# and pass only with that figure's pending row. The shift report without its fast hold line must
# fail too.
ROUTE_BAD_DIR = $(PNR_DIR)/route_slack_bad

check-route-bad: $(PNR_DIR)/$(FINAL_STAGE).odb $(ROUTE_SLACK_DIR)/$(FINAL_STAGE)_shift.tsv
	@mkdir -p $(ROUTE_BAD_DIR)
	sed 's/^set_clock_uncertainty -hold 0.05 /set_clock_uncertainty -hold 2.0 /' constraints/shift.sdc > $(ROUTE_BAD_DIR)/shift.sdc
	! cmp -s constraints/shift.sdc $(ROUTE_BAD_DIR)/shift.sdc
	$(call route_slack,shift,$(ROUTE_BAD_DIR)/shift.sdc,fast,$(ROUTE_BAD_DIR),$(ROUTE_BAD_DIR)/shift.tsv)
	! $(CHECK_ROUTE_SLACK) --pending signoff/pending --mode shift --corner fast $(ROUTE_BAD_DIR)/shift.tsv \
		> $(ROUTE_BAD_DIR)/negative.txt
	grep "^FAIL shift fast hold: -" $(ROUTE_BAD_DIR)/negative.txt
	echo "route-slack-shift-fast-hold  spoiled copy of the shift constraints" > $(ROUTE_BAD_DIR)/pending
	$(CHECK_ROUTE_SLACK) --pending $(ROUTE_BAD_DIR)/pending --mode shift --corner fast $(ROUTE_BAD_DIR)/shift.tsv
	awk -F '\t' '!($$1 == "shift" && $$2 == "fast" && $$3 == "hold")' $(ROUTE_SLACK_DIR)/$(FINAL_STAGE)_shift.tsv \
		> $(ROUTE_BAD_DIR)/without_fast_hold.tsv
	! $(CHECK_ROUTE_SLACK) --pending signoff/pending --mode shift $(foreach corner,$(ROUTE_CORNERS),--corner $(corner)) \
		$(ROUTE_BAD_DIR)/without_fast_hold.tsv > $(ROUTE_BAD_DIR)/missing.txt
	grep "^FAIL shift fast hold: no figure" $(ROUTE_BAD_DIR)/missing.txt

# The last netlist of the flow, scan stitched, against the RTL with scan held off.
ROUTE_EQUIV_DIR = $(REAL_BUILD)/equiv_route

equiv-route: $(PNR_DIR)/$(FINAL_STAGE).v
	rm -rf $(ROUTE_EQUIV_DIR)
	mkdir -p $(ROUTE_EQUIV_DIR)/in
	python3 scripts/drop_ports.py --prefix scan_out $< > $(ROUTE_EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(ROUTE_EQUIV_DIR)/in/stages
	$(call run_reference_without,$(ROUTE_EQUIV_DIR)/in/reference.v,scan_out,$(ROUTE_EQUIV_DIR)/reference.log)
	sed "s|@LIBS@|$(foreach lib,$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(RUNTIME_SRAM_VIEWS),'$(abspath $(lib))',)|; s|,]|]|" tools/equiv.yaml > $(ROUTE_EQUIV_DIR)/job.yaml
	$(call run_equiv,$(ROUTE_EQUIV_DIR),job.yaml,run.log) || { tail -5 $(ROUTE_EQUIV_DIR)/run.log; exit 1; }
	grep -h "Verdict" $(ROUTE_EQUIV_DIR)/run.log

# Own scripts whose miss signoff/pending lists under their key pass in CI with a note.
clock-targets-ci:
	$(MAKE) clock-targets FIGURES_STAGE=$(FINAL_STAGE) || grep "^clock-targets" signoff/pending

# WHOLE SIGN-OFF
# The command judges the routed design; the project's own scripts follow, each run even if another
# misses, so that every miss shows.
.PHONY: signoff

signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -k scan-sim reset-sim clock-targets hold-inventory check-floorplan FIGURES_STAGE=$(FINAL_STAGE) CHECK_DEF=$(PNR_DIR)/$(FINAL_STAGE).def

include tb/lane_range.mk
include tb/six_lanes.mk
include scripts/line_gate_mutant.mk
include handoff.mk
