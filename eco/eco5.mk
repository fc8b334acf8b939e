# release 1.5: the AXI side takes its reset one axi_clk edge sooner, made as a
# change on the routed database of release 1.4. Its patch of the rtl and tests
# follows release 1.4's three on a copy of its own.
AXI_RESET_NAME := eco5
AXI_RESET_DIR := build/$(AXI_RESET_NAME)
AXI_RESET_PATCH := eco/axi_reset_entry.patch
AXI_RESET_SRC := $(AXI_RESET_DIR)/src
AXI_RESET_SYNTH_DIR := $(AXI_RESET_DIR)/synth
AXI_RESET_LAYOUT_DIR := $(AXI_RESET_DIR)/layout
AXI_RESET_VIEWS_DIR := $(AXI_RESET_DIR)/views
AXI_RESET_RTL_FILES := $(addprefix $(AXI_RESET_SRC)/,$(RTL_FILES) rtl/htf_reset_status.sv)
AXI_RESET_PATCHES := $(ECO_PATCH) $(LAYER_PATCH) $(RESET_PATCH) $(AXI_RESET_PATCH)

.PHONY: axi-reset axi-reset-src axi-reset-synth

axi-reset-src: $(AXI_RESET_SRC)/design.json

$(AXI_RESET_DIR)/src.inputs: $(ECO_SOURCES) $(AXI_RESET_PATCHES) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SOURCES) $(AXI_RESET_PATCHES) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(AXI_RESET_SRC)/design.json: $(AXI_RESET_DIR)/src.inputs
	rm -rf $(AXI_RESET_SRC)
	mkdir -p $(AXI_RESET_SRC)
	cp -r rtl tb model tests sim design.json $(AXI_RESET_SRC)
	cd $(AXI_RESET_SRC) && for patch in $(abspath $(AXI_RESET_PATCHES)); do \
	  patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\|model\|tests\|sim\)/#"$(AXI_RESET_SRC)/\1/#' $@

axi-reset-synth: $(AXI_RESET_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(AXI_RESET_SYNTH_DIR) RTL_FILES="$(AXI_RESET_RTL_FILES)"

# the synthesis with each register named as release 1.4's routed netlist names
# it, for sign-off's equiv, as for release 1.4
AXI_RESET_NAMED := $(AXI_RESET_SYNTH_DIR)/htf_sector.named.v
AXI_RESET_NAMED_INPUTS := scripts/register_names.py $(AXI_RESET_SYNTH_DIR)/htf_sector.synth.v \
  $(RESET_LAYOUT_DIR)/htf_sector.final.v

.PHONY: axi-reset-named

axi-reset-named: axi-reset-synth
	$(MAKE) $(AXI_RESET_NAMED)

$(AXI_RESET_SYNTH_DIR)/named.inputs: $(AXI_RESET_NAMED_INPUTS) FORCE
	@md5sum $(AXI_RESET_NAMED_INPUTS) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(AXI_RESET_NAMED): $(AXI_RESET_SYNTH_DIR)/named.inputs
	$(PYTHON) scripts/register_names.py --netlist $(AXI_RESET_SYNTH_DIR)/htf_sector.synth.v \
	  --like $(RESET_LAYOUT_DIR)/htf_sector.final.v --out $@.new --record $(AXI_RESET_SYNTH_DIR)/register_names.txt
	mv $@.new $@

# the change's stage on the final database of release 1.4
AXI_RESET_START_DB := $(RESET_LAYOUT_DIR)/14_reset_entry.odb
AXI_RESET_STAGE_INPUTS := eco/axi_reset_entry.tcl eco/layer_procs.tcl eco/spare_procs.tcl $(ECO_COMMON) \
  $(AXI_RESET_START_DB)

$(AXI_RESET_LAYOUT_DIR)/axi_reset_entry.inputs: $(AXI_RESET_STAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(AXI_RESET_STAGE_INPUTS) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# the start on every target of the stage, since make may reach it through any of them
AXI_RESET_STAGE_TARGETS := $(addprefix $(AXI_RESET_LAYOUT_DIR)/,15_axi_reset_entry.odb htf_sector.final.def \
  htf_sector.final.v scan_chains.txt)

$(AXI_RESET_STAGE_TARGETS): export AXI_RESET_START_DB := $(abspath $(RESET_LAYOUT_DIR)/14_reset_entry.odb)

$(AXI_RESET_STAGE_TARGETS) &: $(AXI_RESET_LAYOUT_DIR)/axi_reset_entry.inputs
	$(call run_change_stage,axi_reset_entry,eco/axi_reset_entry.tcl,$(AXI_RESET_LAYOUT_DIR))

# the final database takes the name that the view scripts read, beside the
# files that release 1.4's final database rule copies; the link comes after
# the copy, so that a failed copy leaves no target
$(AXI_RESET_LAYOUT_DIR)/11_eco.odb: $(AXI_RESET_LAYOUT_DIR)/15_axi_reset_entry.odb $(RESET_LAYOUT_DIR)/11_eco.odb
	cp $(RESET_LAYOUT_DIR)/clone_record.txt $(RESET_LAYOUT_DIR)/floorplan.txt \
	  $(RESET_LAYOUT_DIR)/layer_enable_registers.txt $(AXI_RESET_LAYOUT_DIR)
	ln -sfn 15_axi_reset_entry.odb $@

$(AXI_RESET_LAYOUT_DIR)/htf_sector.final.gds: $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.def scripts/merge_gds.py
	@echo "axi reset stage gds"
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --black-box 'fakeregfile_128x64' --top htf_sector --out $@.new > $(AXI_RESET_LAYOUT_DIR)/gds.log 2>&1 \
	  || { cat $(AXI_RESET_LAYOUT_DIR)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: axi-reset-layout axi-reset-route-check

axi-reset-layout: $(AXI_RESET_LAYOUT_DIR)/11_eco.odb $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.gds

axi-reset-route-check: $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.def
	@grep -q '^router_violations 0$$' $(AXI_RESET_LAYOUT_DIR)/axi_reset_entry_drc.txt \
	  || { echo "axi-reset-route-check: the change's route has violations"; \
	  cat $(AXI_RESET_LAYOUT_DIR)/axi_reset_entry_drc.txt; exit 1; }
	@echo "axi-reset-route-check: no router violations"

# the layout targets of release 1.0 on the change's folders, with the databases taken as built
AXI_RESET_TAKEN := $(foreach dir,$(abspath $(AXI_RESET_LAYOUT_DIR)) $(AXI_RESET_LAYOUT_DIR),$(addprefix -o $(dir)/,\
  11_eco.odb htf_sector.final.def htf_sector.final.v htf_sector.final.gds htf_sector.placed.def scan_chains.txt \
  clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb))
AXI_RESET_MAKE = $(MAKE) $(AXI_RESET_TAKEN) LAYOUT_DIR=$(AXI_RESET_LAYOUT_DIR) VIEWS_DIR=$(AXI_RESET_VIEWS_DIR) \
  CHECKS_DIR=$(AXI_RESET_DIR)/checks COMPARE_DIR=$(AXI_RESET_DIR)/views_compare \
  SYNTH_NETLIST=$(AXI_RESET_SYNTH_DIR)/htf_sector.synth.v

.PHONY: axi-reset-views axi-reset-own-checks axi-reset-equiv axi-reset-link-bench ci-axi-reset signoff-1.5

axi-reset-views: axi-reset-layout
	@mkdir -p $(AXI_RESET_DIR)
	@md5sum $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.def $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.gds \
	  > $(AXI_RESET_DIR)/views.inputs.new; \
	  if ! cmp -s $(AXI_RESET_DIR)/views.inputs.new $(AXI_RESET_DIR)/views.inputs; then \
	    rm -rf $(AXI_RESET_VIEWS_DIR) $(AXI_RESET_DIR)/views_compare; \
	    mv $(AXI_RESET_DIR)/views.inputs.new $(AXI_RESET_DIR)/views.inputs; \
	  else rm $(AXI_RESET_DIR)/views.inputs.new; fi
	$(AXI_RESET_MAKE) views

axi-reset: axi-reset-named axi-reset-views

# the layout checks of release 1.0 on the changed layout, the reset entry of
# its routed netlist, and the latency, four-state and probe benches of its copy
axi-reset-own-checks: axi-reset-views
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --routed --num-columns $(NUM_COLUMNS) \
	  --def $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.def --chains $(AXI_RESET_LAYOUT_DIR)/scan_chains.txt \
	  --figures $(AXI_RESET_LAYOUT_DIR)/floorplan.txt
	$(AXI_RESET_MAKE) check-clock CLOCK_DB=$(AXI_RESET_LAYOUT_DIR)/11_eco.odb \
	  CLOCK_SPEF=$(AXI_RESET_VIEWS_DIR)/htf_sector_ss.spef
	$(AXI_RESET_MAKE) check-cells CELLS_DEF=$(AXI_RESET_LAYOUT_DIR)/htf_sector.final.def
	$(AXI_RESET_MAKE) check-clones CLONES_DB=$(AXI_RESET_LAYOUT_DIR)/11_eco.odb
	$(AXI_RESET_MAKE) compare-views
	$(AXI_RESET_MAKE) check-scan SCAN_NETLIST=$(AXI_RESET_LAYOUT_DIR)/htf_sector.final.v
	$(AXI_RESET_MAKE) stage-report STAGE_DB=11_eco CLOCK_TREE_BUILT=1
	$(AXI_RESET_MAKE) check-reset-entry RESET_ENTRY_NETLIST=$(AXI_RESET_LAYOUT_DIR)/htf_sector.final.v
	$(MAKE) check-reset-entry-bad
	$(MAKE) -C $(AXI_RESET_SRC) -f $(abspath tools/sim.mk) latency xprop SIM_DIR=$(abspath $(AXI_RESET_DIR))/sim
	$(MAKE) axi-reset-link-bench

# the rtl with its four patches against its synthesis with the equivalence
# checker, and the changed routed netlist against that synthesis by the open
# tools, one part at a time, as for release 1.4
axi-reset-equiv: axi-reset-synth $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.v $(AXI_RESET_LAYOUT_DIR)/11_eco.odb
	$(MAKE) equiv SYNTH_DIR=$(AXI_RESET_SYNTH_DIR) RTL_FILES="$(AXI_RESET_RTL_FILES)"
	$(MAKE) equiv-routed EQUIV_ROUTED_NETLIST=$(AXI_RESET_LAYOUT_DIR)/htf_sector.final.v \
	  EQUIV_ROUTED_REFERENCE=$(AXI_RESET_SYNTH_DIR)/htf_sector.synth.v EQUIV_ROUTED_DIR=$(AXI_RESET_DIR)/equiv_routed \
	  EQUIV_ROUTED_MAP=$(AXI_RESET_LAYOUT_DIR)/layer_enable_registers.txt EQUIV_ROUTED_PARTITION=1
	$(MAKE) equiv-routed-partition-bad EQUIV_ROUTED_DIR=$(AXI_RESET_DIR)/equiv_routed

AXI_RESET_SIGNOFF := signoff run signoff/htf_sector_eco5.toml

signoff-1.5: $(AXI_RESET_NAMED)
	$(AXI_RESET_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/htf_sector_eco5 \
	  > $(SIGNOFF_LOGS)/1.5.log 2>&1; \
	  status=$$?; $(MAKE) axi-reset-own-checks axi-reset-equiv >> $(SIGNOFF_LOGS)/1.5.log 2>&1 || status=1; exit $$status

# the bench that binds probes into the link units, on the sources of release 1.5
axi-reset-link-bench:
	$(MAKE) -C $(AXI_RESET_SRC) -f $(abspath tools/sim.mk) link-bench SIM_DIR=$(abspath $(AXI_RESET_DIR))/sim \
	  LINK_BENCH=$(abspath tests/htf_link_tb.sv)

ci-axi-reset: ci-changes
	@$(call ci_step,axi reset equivalence,$(MAKE) axi-reset-equiv)
	@$(call ci_step,axi reset register names,$(MAKE) axi-reset-named)
	@$(call ci_step,axi reset entry,$(MAKE) $(AXI_RESET_TAKEN) LAYOUT_DIR=$(AXI_RESET_LAYOUT_DIR) \
	  CHECKS_DIR=$(AXI_RESET_DIR)/checks check-reset-entry)
	@$(call ci_step,axi reset lock and frozen layout,$(AXI_RESET_SIGNOFF) --only lock$(comma)frozen \
	  --out build/signoff_axi_reset)

# worst setup at SS and hold at FF over the endpoints that the change can
# move, on release 1.4 and after the change
$(AXI_RESET_LAYOUT_DIR)/paths_%.txt: export TIMING_DB = $(if $(filter release_1_4,$*),release_1_4.odb,15_axi_reset_entry.odb)
$(AXI_RESET_LAYOUT_DIR)/paths_%.txt: export TIMING_STAGE = $*
$(AXI_RESET_LAYOUT_DIR)/paths_%.txt: export ENDPOINTS_FILE = axi_reset_entry_endpoints.txt

$(AXI_RESET_LAYOUT_DIR)/paths_%.txt: $(AXI_RESET_LAYOUT_DIR)/15_axi_reset_entry.odb eco/path_timing.tcl
	ln -sfn $(abspath $(RESET_LAYOUT_DIR))/14_reset_entry.odb $(AXI_RESET_LAYOUT_DIR)/release_1_4.odb
	$(call run_change_stage,paths_$*,eco/path_timing.tcl,$(AXI_RESET_LAYOUT_DIR))

.PHONY: axi-reset-paths axi-reset-picture

axi-reset-paths: $(AXI_RESET_LAYOUT_DIR)/paths_release_1_4.txt $(AXI_RESET_LAYOUT_DIR)/paths_axi_reset_entry.txt
	@cat $^

# the layout picture of release 1.5, with the spares that release 1.3 took
# (runs/layout.png, generated)
axi-reset-picture: $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.def
	$(MAKE) -o $(AXI_RESET_LAYOUT_DIR)/htf_sector.final.def LAYOUT_DIR=$(AXI_RESET_LAYOUT_DIR) \
	  PICTURE_TAKEN="release 1.3" runs-picture

# the settling time of the first clocked stage of each synchronizer, its
# setup slack at SS, on release 1.4 and after the change
$(AXI_RESET_LAYOUT_DIR)/settle_%.txt: export TIMING_DB = $(if $(filter release_1_4,$*),release_1_4.odb,15_axi_reset_entry.odb)
$(AXI_RESET_LAYOUT_DIR)/settle_%.txt: export TIMING_STAGE = $*

$(AXI_RESET_LAYOUT_DIR)/settle_%.txt: $(AXI_RESET_LAYOUT_DIR)/15_axi_reset_entry.odb eco/settle_time.tcl
	ln -sfn $(abspath $(RESET_LAYOUT_DIR))/14_reset_entry.odb $(AXI_RESET_LAYOUT_DIR)/release_1_4.odb
	rm -f $(AXI_RESET_LAYOUT_DIR)/settle_$*.rpt
	$(call run_change_stage,settle_$*,eco/settle_time.tcl,$(AXI_RESET_LAYOUT_DIR))

.PHONY: axi-reset-settle

axi-reset-settle: $(AXI_RESET_LAYOUT_DIR)/settle_release_1_4.txt $(AXI_RESET_LAYOUT_DIR)/settle_axi_reset_entry.txt
	@cat $^
