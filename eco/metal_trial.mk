# METAL-ONLY TRIAL
# A small change on a copy of the routed base that uses spare cells alone. It is not part of the
# release and its own sign-off configuration holds the base layers to the routed base. The cells and
# the leaf that it names are those of the release 1.5 layout, so it runs at commit efeca34, where the
# Makefile includes this file (make metal-trial metal-trial-frozen metal-trial-decks).
METAL_TRIAL_DIR := $(BUILD)/metal_trial
METAL_TRIAL_SIGNOFF = signoff run signoff/hwange_txa_metal_trial.toml -D pnr=$(METAL_TRIAL_DIR) -j $(SIGNOFF_CORES)

.PHONY: metal-trial metal-trial-frozen metal-trial-decks

metal-trial: $(METAL_TRIAL_DIR)/7_eco.gds

$(METAL_TRIAL_DIR)/7_eco.def: $(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.def eco/metal_trial.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(PNR_DIR)/lef $(@D)/
	PNR_DIR=$(@D) METAL_TRIAL_BASE=$(PNR_DIR)/7_eco.odb $(call run_pnr,eco/metal_trial.tcl,$(@D)/metal_trial.log)
	grep "metal trial:" $(@D)/metal_trial.log

$(METAL_TRIAL_DIR)/7_eco.gds: $(METAL_TRIAL_DIR)/7_eco.def
	$(call gds_merge,$<,$@,$(@D)/7_eco_gds.log)

metal-trial-frozen: $(METAL_TRIAL_DIR)/7_eco.gds
	$(METAL_TRIAL_SIGNOFF) --only frozen --out $(BUILD)/signoff_metal_trial_frozen

metal-trial-decks: $(METAL_TRIAL_DIR)/7_eco.gds
	$(METAL_TRIAL_SIGNOFF) --only drc,lvs --out $(BUILD)/signoff_metal_trial_decks
