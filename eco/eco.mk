# release 1.1: the link-enable register, made as a change on the routed
# database of release 1.0. The patch of the rtl and tests is applied to a copy,
# and the change's stages start from the final database of release 1.0.
ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_PATCH := eco/link_enable.patch
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/*.sv sim/*.v)) design.json

.PHONY: eco eco-src eco-synth eco-layout eco-views eco-own-checks eco-paths

eco: eco-synth eco-layout eco-views

# the patched copy, with the design description pointing into it
eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.inputs: $(ECO_SOURCES) $(ECO_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SOURCES) $(ECO_PATCH) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/design.json: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests sim design.json $(ECO_SRC)
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	sed -i 's#"\(rtl\|tb\|model\|tests\|sim\)/#"$(ECO_SRC)/\1/#' $@

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# the change's stages; a stage reruns when the release database or the content of its scripts changes
ECO_COMMON := eco/eco_procs.tcl flow/setup.tcl flow/corners.tcl flow/settings.tcl $(LAYOUT_OPTIONS_FILE) $(FUNC_SDC)
ECO_STAGE_INPUTS_link_enable := eco/link_enable.tcl $(ECO_COMMON) $(LAYOUT_DIR)/11_eco.odb
ECO_STAGE_INPUTS_link_enable_repair := eco/link_enable_repair.tcl $(ECO_COMMON)

$(ECO_LAYOUT_DIR)/%.inputs: $$(ECO_STAGE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_STAGE_INPUTS_$*) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_LAYOUT_DIR)/12_link_enable.odb $(ECO_LAYOUT_DIR)/scan_chains.txt &: $(ECO_LAYOUT_DIR)/link_enable.inputs
	$(call run_eco_stage,link_enable,eco/link_enable.tcl)

$(ECO_LAYOUT_DIR)/13_link_enable_repair.odb $(ECO_LAYOUT_DIR)/htf_sector.final.def \
  $(ECO_LAYOUT_DIR)/htf_sector.final.v &: $(ECO_LAYOUT_DIR)/12_link_enable.odb $(ECO_LAYOUT_DIR)/link_enable_repair.inputs
	$(call run_eco_stage,link_enable_repair,eco/link_enable_repair.tcl)

# the final database takes the name that the view scripts read, beside release
# 1.0's clone record and floorplan figures, which its clone and floorplan
# stages write ahead of its final database, a prerequisite of the first stage
# here; the link comes after the copy, so that a failed copy leaves no target
$(ECO_LAYOUT_DIR)/11_eco.odb: $(ECO_LAYOUT_DIR)/13_link_enable_repair.odb
	cp $(LAYOUT_DIR)/clone_record.txt $(LAYOUT_DIR)/floorplan.txt $(ECO_LAYOUT_DIR)
	ln -sfn 13_link_enable_repair.odb $@

$(ECO_LAYOUT_DIR)/htf_sector.final.gds: $(ECO_LAYOUT_DIR)/htf_sector.final.def scripts/merge_gds.py
	@echo "change stage gds"
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --black-box 'fakeregfile_128x64' --top htf_sector --out $@.new > $(ECO_LAYOUT_DIR)/gds.log 2>&1 \
	  || { cat $(ECO_LAYOUT_DIR)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

eco-layout: $(ECO_LAYOUT_DIR)/11_eco.odb $(ECO_LAYOUT_DIR)/htf_sector.final.gds

# the layout targets of release 1.0 on the change's folders; its databases are
# taken as built, so that nothing of the release 1.0 chain is made there
ECO_TAKEN := $(addprefix -o $(abspath $(ECO_LAYOUT_DIR))/,11_eco.odb htf_sector.final.def htf_sector.final.v \
  htf_sector.final.gds htf_sector.placed.def scan_chains.txt clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb) \
  $(addprefix -o $(ECO_LAYOUT_DIR)/,11_eco.odb htf_sector.final.def htf_sector.final.v htf_sector.final.gds \
  htf_sector.placed.def scan_chains.txt clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb)
ECO_MAKE = $(MAKE) $(ECO_TAKEN) LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  CHECKS_DIR=$(ECO_DIR)/checks COMPARE_DIR=$(ECO_DIR)/views_compare SYNTH_NETLIST=$(ECO_SYNTH_DIR)/htf_sector.synth.v

# the release 1.0 rules do not see the change's layout as their input, so the
# views and their comparison start again whenever its content changes
eco-views: eco-layout
	@mkdir -p $(ECO_DIR)
	@md5sum $(ECO_LAYOUT_DIR)/htf_sector.final.def $(ECO_LAYOUT_DIR)/htf_sector.final.gds > $(ECO_DIR)/views.inputs.new; \
	  if ! cmp -s $(ECO_DIR)/views.inputs.new $(ECO_DIR)/views.inputs; then \
	    rm -rf $(ECO_VIEWS_DIR) $(ECO_DIR)/views_compare; mv $(ECO_DIR)/views.inputs.new $(ECO_DIR)/views.inputs; \
	  else rm $(ECO_DIR)/views.inputs.new; fi
	$(ECO_MAKE) views

# the layout checks of release 1.0 on the changed layout, and the latency and
# four-state tests on the patched copy; the floorplan check
# without the utilization target of the placement; their bad cases do not
# depend on the layout and run with release 1.0's
eco-own-checks: eco-views
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --routed --num-columns $(NUM_COLUMNS) \
	  --def $(ECO_LAYOUT_DIR)/htf_sector.final.def --chains $(ECO_LAYOUT_DIR)/scan_chains.txt \
	  --figures $(ECO_LAYOUT_DIR)/floorplan.txt
	$(ECO_MAKE) check-clock CLOCK_DB=$(ECO_LAYOUT_DIR)/11_eco.odb CLOCK_SPEF=$(ECO_VIEWS_DIR)/htf_sector_ss.spef
	$(ECO_MAKE) check-cells CELLS_DEF=$(ECO_LAYOUT_DIR)/htf_sector.final.def
	$(ECO_MAKE) check-clones CLONES_DB=$(ECO_LAYOUT_DIR)/11_eco.odb
	$(ECO_MAKE) compare-views
	$(ECO_MAKE) check-scan SCAN_NETLIST=$(ECO_LAYOUT_DIR)/htf_sector.final.v
	$(ECO_MAKE) stage-report STAGE_DB=11_eco CLOCK_TREE_BUILT=1
	$(MAKE) -C $(ECO_SRC) -f $(abspath tools/sim.mk) latency xprop SIM_DIR=$(abspath $(ECO_DIR))/sim

# the router must leave the change clean
.PHONY: eco-route-check eco-equiv ci-eco

eco-route-check: $(ECO_LAYOUT_DIR)/htf_sector.final.def
	@grep -q '^router_violations 0$$' $(ECO_LAYOUT_DIR)/link_enable_drc.txt \
	  || { echo "eco-route-check: the change's route has violations"; cat $(ECO_LAYOUT_DIR)/link_enable_drc.txt; exit 1; }
	@echo "eco-route-check: no router violations"

# the patched rtl against its synthesis with the equivalence checker, and the
# changed routed netlist against that synthesis as release 1.0's is checked
eco-equiv: eco-synth $(ECO_LAYOUT_DIR)/htf_sector.final.v
	$(MAKE) equiv SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) equiv-routed EQUIV_ROUTED_NETLIST=$(ECO_LAYOUT_DIR)/htf_sector.final.v \
	  EQUIV_ROUTED_REFERENCE=$(ECO_SYNTH_DIR)/htf_sector.synth.v EQUIV_ROUTED_DIR=$(ECO_DIR)/equiv_routed

ECO_SIGNOFF := signoff run signoff/htf_sector_eco1.toml

# the change stages in series, each from the routed layout of the release
# before it; the checks of each release then run side by side
.PHONY: ci-changes

ci-changes: ci-built
	@$(call ci_step,change stages to routing,$(MAKE) -j 1 eco-synth eco-layout eco-route-check spare-layout \
	  spare-route-check layer-layout layer-route-check reset-layout reset-route-check axi-reset-layout \
	  axi-reset-route-check)

ci-eco: ci-changes
	@$(call ci_step,change equivalence,$(MAKE) eco-equiv)
	@$(call ci_step,change lock and frozen layout,$(ECO_SIGNOFF) --only lock$(comma)frozen --out build/signoff_eco)

# worst setup at SS and hold at FF over the endpoints that the change can move:
# on release 1.0, after the change and after its repair
ECO_PATH_STAGES := release_1_0 link_enable link_enable_repair
ECO_PATH_DB_release_1_0 := release_1_0.odb
ECO_PATH_DB_link_enable := 12_link_enable.odb
ECO_PATH_DB_link_enable_repair := 13_link_enable_repair.odb

$(ECO_LAYOUT_DIR)/paths_%.txt: export TIMING_DB = $(ECO_PATH_DB_$*)
$(ECO_LAYOUT_DIR)/paths_%.txt: export TIMING_STAGE = $*

$(ECO_LAYOUT_DIR)/paths_%.txt: $(ECO_LAYOUT_DIR)/13_link_enable_repair.odb eco/path_timing.tcl
	ln -sfn $(abspath $(LAYOUT_DIR))/11_eco.odb $(ECO_LAYOUT_DIR)/release_1_0.odb
	$(call run_eco_stage,paths_$*,eco/path_timing.tcl)

eco-paths: $(foreach stage,$(ECO_PATH_STAGES),$(ECO_LAYOUT_DIR)/paths_$(stage).txt)
	@cat $^

# layers of the GDS that the change touches, for planning the next change as metal-only
.PHONY: eco-layers

eco-layers: $(LAYOUT_DIR)/htf_sector.final.gds $(ECO_LAYOUT_DIR)/htf_sector.final.gds scripts/compare_gds_layers.py
	$(PYTHON) scripts/compare_gds_layers.py $(LAYOUT_DIR)/htf_sector.final.gds $(ECO_LAYOUT_DIR)/htf_sector.final.gds \
	  --top htf_sector --earlier-def $(LAYOUT_DIR)/htf_sector.final.def --later-def $(ECO_LAYOUT_DIR)/htf_sector.final.def \
	  --platform $(PLATFORM_DIR) --threads 8 --rst $(ECO_DIR)/layers.rst --tsv $(ECO_DIR)/layers.tsv
