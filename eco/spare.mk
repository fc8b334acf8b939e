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

# on every target of the stage, since make may reach it through any of them
$(1)/12_spare_cells.odb $(1)/htf_sector.final.def $(1)/htf_sector.final.v: export SPARE_START_DB = $(abspath $(2))
$(1)/12_spare_cells.odb $(1)/htf_sector.final.def $(1)/htf_sector.final.v: export SPARE_MIX = $(abspath $(SPARE_MIX))

$(1)/12_spare_cells.odb $(1)/htf_sector.final.def $(1)/htf_sector.final.v &: $(1)/spare_cells.inputs
	$$(call run_change_stage,spare_cells,eco/spare_cells.tcl,$(1))
endef

# the final database of release 1.1 by its own name, since 11_eco.odb there is
# a link that its last stage lays and no target
$(eval $(call spare_stage_rules,$(SPARE_LAYOUT_DIR),$(ECO_LAYOUT_DIR)/13_link_enable_repair.odb))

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

# the final database takes the name that the view scripts read, beside the
# files that release 1.1's final database rule copies; the link comes after
# the copy, so that a failed copy leaves no target
$(SPARE_LAYOUT_DIR)/11_eco.odb: $(SPARE_LAYOUT_DIR)/12_spare_cells.odb $(ECO_LAYOUT_DIR)/11_eco.odb
	cp $(ECO_LAYOUT_DIR)/clone_record.txt $(ECO_LAYOUT_DIR)/floorplan.txt $(ECO_LAYOUT_DIR)/scan_chains.txt $(SPARE_LAYOUT_DIR)
	ln -sfn 12_spare_cells.odb $@

$(SPARE_LAYOUT_DIR)/htf_sector.final.gds: $(SPARE_LAYOUT_DIR)/htf_sector.final.def scripts/merge_gds.py
	@echo "spare stage gds"
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --black-box 'fakeregfile_128x64' --top htf_sector --out $@.new > $(SPARE_LAYOUT_DIR)/gds.log 2>&1 \
	  || { cat $(SPARE_LAYOUT_DIR)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

spare-layout: $(SPARE_LAYOUT_DIR)/11_eco.odb $(SPARE_LAYOUT_DIR)/htf_sector.final.gds

# the layout targets of release 1.0 on the spare folders, with the databases taken as built
SPARE_TAKEN := $(addprefix -o $(abspath $(SPARE_LAYOUT_DIR))/,11_eco.odb htf_sector.final.def htf_sector.final.v \
  htf_sector.final.gds htf_sector.placed.def scan_chains.txt clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb) \
  $(addprefix -o $(SPARE_LAYOUT_DIR)/,11_eco.odb htf_sector.final.def htf_sector.final.v htf_sector.final.gds \
  htf_sector.placed.def scan_chains.txt clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb)
SPARE_MAKE = $(MAKE) $(SPARE_TAKEN) LAYOUT_DIR=$(SPARE_LAYOUT_DIR) VIEWS_DIR=$(SPARE_VIEWS_DIR) \
  CHECKS_DIR=$(SPARE_DIR)/checks COMPARE_DIR=$(SPARE_DIR)/views_compare SYNTH_NETLIST=$(ECO_SYNTH_DIR)/htf_sector.synth.v

.PHONY: spare-views spare-own-checks spare-route-check spare-equiv spare-layers ci-spare

spare-views: spare-layout
	@mkdir -p $(SPARE_DIR)
	@md5sum $(SPARE_LAYOUT_DIR)/htf_sector.final.def $(SPARE_LAYOUT_DIR)/htf_sector.final.gds > $(SPARE_DIR)/views.inputs.new; \
	  if ! cmp -s $(SPARE_DIR)/views.inputs.new $(SPARE_DIR)/views.inputs; then \
	    rm -rf $(SPARE_VIEWS_DIR) $(SPARE_DIR)/views_compare; mv $(SPARE_DIR)/views.inputs.new $(SPARE_DIR)/views.inputs; \
	  else rm $(SPARE_DIR)/views.inputs.new; fi
	$(SPARE_MAKE) views

spare: spare-views

# the layout checks of release 1.0 on the layout with spares, and the spare check;
# the latency and four-state tests of the patched copy run with release 1.1's
spare-own-checks: spare-views
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --routed --num-columns $(NUM_COLUMNS) \
	  --def $(SPARE_LAYOUT_DIR)/htf_sector.final.def --chains $(SPARE_LAYOUT_DIR)/scan_chains.txt \
	  --figures $(SPARE_LAYOUT_DIR)/floorplan.txt
	$(SPARE_MAKE) check-clock CLOCK_DB=$(SPARE_LAYOUT_DIR)/11_eco.odb CLOCK_SPEF=$(SPARE_VIEWS_DIR)/htf_sector_ss.spef
	$(SPARE_MAKE) check-cells CELLS_DEF=$(SPARE_LAYOUT_DIR)/htf_sector.final.def
	$(SPARE_MAKE) check-clones CLONES_DB=$(SPARE_LAYOUT_DIR)/11_eco.odb
	$(SPARE_MAKE) compare-views
	$(SPARE_MAKE) check-scan SCAN_NETLIST=$(SPARE_LAYOUT_DIR)/htf_sector.final.v
	$(SPARE_MAKE) stage-report STAGE_DB=11_eco CLOCK_TREE_BUILT=1
	$(MAKE) check-spares SPARES_DEF=$(SPARE_LAYOUT_DIR)/htf_sector.final.def CHECKS_DIR=$(SPARE_DIR)/checks

spare-route-check: $(SPARE_LAYOUT_DIR)/htf_sector.final.def
	@grep -q '^router_violations 0$$' $(SPARE_LAYOUT_DIR)/spare_cells_drc.txt \
	  || { echo "spare-route-check: the spare stage's route has violations"; cat $(SPARE_LAYOUT_DIR)/spare_cells_drc.txt; exit 1; }
	@echo "spare-route-check: no router violations"

# the routed netlist with spares against the synthesis of release 1.1, whose
# proof against the rtl is release 1.1's
spare-equiv: eco-synth $(SPARE_LAYOUT_DIR)/htf_sector.final.v
	$(MAKE) equiv-routed EQUIV_ROUTED_NETLIST=$(SPARE_LAYOUT_DIR)/htf_sector.final.v \
	  EQUIV_ROUTED_REFERENCE=$(ECO_SYNTH_DIR)/htf_sector.synth.v EQUIV_ROUTED_DIR=$(SPARE_DIR)/equiv_routed

# layers of the GDS that the spare stage touches
spare-layers: $(ECO_LAYOUT_DIR)/htf_sector.final.gds $(SPARE_LAYOUT_DIR)/htf_sector.final.gds scripts/compare_gds_layers.py
	$(PYTHON) scripts/compare_gds_layers.py $(ECO_LAYOUT_DIR)/htf_sector.final.gds $(SPARE_LAYOUT_DIR)/htf_sector.final.gds \
	  --top htf_sector --earlier-def $(ECO_LAYOUT_DIR)/htf_sector.final.def --later-def $(SPARE_LAYOUT_DIR)/htf_sector.final.def \
	  --platform $(PLATFORM_DIR) --threads 8 --rst $(SPARE_DIR)/layers.rst --tsv $(SPARE_DIR)/layers.tsv

SPARE_SIGNOFF := signoff run signoff/htf_sector_eco2.toml

ci-spare: ci-changes
	@$(call ci_step,spare equivalence and reach,$(MAKE) spare-equiv check-spares)
	@$(call ci_step,spare lock and frozen layout,$(SPARE_SIGNOFF) --only lock$(comma)frozen --out build/signoff_spare)

# the data behind the spare mix: the cells that release 1.1 added, and the cell
# functions of the logic around which a later change will be made
.PHONY: spare-mix

spare-mix: $(ECO_LAYOUT_DIR)/htf_sector.final.v $(ECO_LAYOUT_DIR)/link_enable_changes.txt $(SPARE_MIX) scripts/spare_mix.py
	@mkdir -p $(SPARE_DIR)
	$(PYTHON) scripts/spare_mix.py --changes $(ECO_LAYOUT_DIR)/link_enable_changes.txt \
	  --netlist $(ECO_LAYOUT_DIR)/htf_sector.final.v $(addprefix --lef ,$(CHECK_LEFS)) \
	  --mix $(SPARE_MIX) --rst $(SPARE_DIR)/spare_mix.rst

# the picture of the runs' records, from the layout of release 1.2
.PHONY: spare-picture

spare-picture: $(SPARE_LAYOUT_DIR)/htf_sector.final.def
	$(MAKE) -o $(SPARE_LAYOUT_DIR)/htf_sector.final.def LAYOUT_DIR=$(SPARE_LAYOUT_DIR) runs-picture
