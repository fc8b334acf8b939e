# release 1.2: spare cells placed into the routed database of release 1.1.
# The rtl, tests and synthesis are those of release 1.1.
SPARE_NAME := eco2
SPARE_DIR := build/$(SPARE_NAME)
SPARE_LAYOUT_DIR := $(SPARE_DIR)/layout
SPARE_VIEWS_DIR := $(SPARE_DIR)/views
SPARE_MIX := eco/spare_mix.txt
SPARE_STAGE_INPUTS := eco/spare_cells.tcl eco/spare_procs.tcl $(SPARE_MIX) $(ECO_COMMON)

.PHONY: spare spare-layout

spare: spare-layout

# $(1) folder, $(2) database of the release that takes the spares
define spare_stage_rules
$(1)/spare_cells.inputs: $(SPARE_STAGE_INPUTS) $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(SPARE_STAGE_INPUTS) $(2) > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

$(1)/12_spare_cells.odb: export SPARE_START_DB = $(abspath $(2))
$(1)/12_spare_cells.odb: export SPARE_MIX = $(abspath $(SPARE_MIX))

$(1)/12_spare_cells.odb $(1)/htf_sector.final.def $(1)/htf_sector.final.v &: $(1)/spare_cells.inputs
	$$(call run_change_stage,spare_cells,eco/spare_cells.tcl,$(1))
endef

$(eval $(call spare_stage_rules,$(SPARE_LAYOUT_DIR),$(ECO_LAYOUT_DIR)/11_eco.odb))

# trial of the mix: release 1.1's change made again on release 1.0 with its
# spares, from spare cells alone
SPARE_TRIAL_DIR := build/spare_trial/layout

$(eval $(call spare_stage_rules,$(SPARE_TRIAL_DIR),$(LAYOUT_DIR)/11_eco.odb))

$(SPARE_TRIAL_DIR)/spare_trial.inputs: eco/spare_trial.tcl $(SPARE_STAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum eco/spare_trial.tcl $(SPARE_STAGE_INPUTS) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SPARE_TRIAL_DIR)/13_spare_trial.odb $(SPARE_TRIAL_DIR)/link_enable_endpoints.txt &: \
  $(SPARE_TRIAL_DIR)/12_spare_cells.odb $(SPARE_TRIAL_DIR)/spare_trial.inputs
	$(call run_change_stage,spare_trial,eco/spare_trial.tcl,$(SPARE_TRIAL_DIR))

$(SPARE_TRIAL_DIR)/paths_%.txt: export TIMING_DB = $(if $(filter release_1_0,$*),release_1_0.odb,13_spare_trial.odb)
$(SPARE_TRIAL_DIR)/paths_%.txt: export TIMING_STAGE = $*

$(SPARE_TRIAL_DIR)/paths_%.txt: $(SPARE_TRIAL_DIR)/13_spare_trial.odb eco/path_timing.tcl
	ln -sfn $(abspath $(LAYOUT_DIR))/11_eco.odb $(SPARE_TRIAL_DIR)/release_1_0.odb
	$(call run_change_stage,paths_$*,eco/path_timing.tcl,$(SPARE_TRIAL_DIR))

.PHONY: spare-trial

spare-trial: $(SPARE_TRIAL_DIR)/paths_release_1_0.txt $(SPARE_TRIAL_DIR)/paths_spare_trial.txt
	@cat $^
