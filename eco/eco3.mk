# release 1.3: the layer-enable register, made from the spare cells of release
# 1.2. Its patch of the rtl and tests follows release 1.1's on a copy of its own.
LAYER_NAME := eco3
LAYER_DIR := build/$(LAYER_NAME)
LAYER_PATCH := eco/layer_enable.patch
LAYER_SRC := $(LAYER_DIR)/src
LAYER_SYNTH_DIR := $(LAYER_DIR)/synth
LAYER_LAYOUT_DIR := $(LAYER_DIR)/layout
LAYER_VIEWS_DIR := $(LAYER_DIR)/views
LAYER_RTL_FILES := $(addprefix $(LAYER_SRC)/,$(RTL_FILES))

.PHONY: layer layer-src layer-synth

layer-src: $(LAYER_SRC)/design.json

$(LAYER_DIR)/src.inputs: $(ECO_SOURCES) $(ECO_PATCH) $(LAYER_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SOURCES) $(ECO_PATCH) $(LAYER_PATCH) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(LAYER_SRC)/design.json: $(LAYER_DIR)/src.inputs
	rm -rf $(LAYER_SRC)
	mkdir -p $(LAYER_SRC)
	cp -r rtl tb model tests sim design.json $(LAYER_SRC)
	cd $(LAYER_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	cd $(LAYER_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(LAYER_PATCH))
	sed -i 's#"\(rtl\|tb\|model\|tests\|sim\)/#"$(LAYER_SRC)/\1/#' $@

layer-synth: $(LAYER_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(LAYER_SYNTH_DIR) RTL_FILES="$(LAYER_RTL_FILES)"

# the change's stage on the final database of release 1.2, by its own name
# since 11_eco.odb there is a link that the spare stage lays
LAYER_START_DB := $(SPARE_LAYOUT_DIR)/12_spare_cells.odb
LAYER_STAGE_INPUTS := eco/layer_enable.tcl eco/layer_procs.tcl eco/spare_procs.tcl $(ECO_COMMON) $(LAYER_START_DB)

$(LAYER_LAYOUT_DIR)/layer_enable.inputs: $(LAYER_STAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(LAYER_STAGE_INPUTS) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# the start on every target of the stage, since make may reach it through any of them
LAYER_STAGE_TARGETS := $(addprefix $(LAYER_LAYOUT_DIR)/,13_layer_enable.odb htf_sector.final.def htf_sector.final.v \
  scan_chains.txt layer_enable_registers.txt)

$(LAYER_STAGE_TARGETS): export LAYER_START_DB := $(abspath $(SPARE_LAYOUT_DIR)/12_spare_cells.odb)

$(LAYER_STAGE_TARGETS) &: $(LAYER_LAYOUT_DIR)/layer_enable.inputs
	$(call run_change_stage,layer_enable,eco/layer_enable.tcl,$(LAYER_LAYOUT_DIR))

# the final database takes the name that the view scripts read, beside the
# files that release 1.2's final database rule copies; the link comes after
# the copy, so that a failed copy leaves no target
$(LAYER_LAYOUT_DIR)/11_eco.odb: $(LAYER_LAYOUT_DIR)/13_layer_enable.odb $(SPARE_LAYOUT_DIR)/11_eco.odb
	cp $(SPARE_LAYOUT_DIR)/clone_record.txt $(SPARE_LAYOUT_DIR)/floorplan.txt $(LAYER_LAYOUT_DIR)
	ln -sfn 13_layer_enable.odb $@

$(LAYER_LAYOUT_DIR)/htf_sector.final.gds: $(LAYER_LAYOUT_DIR)/htf_sector.final.def scripts/merge_gds.py
	@echo "layer stage gds"
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --black-box 'fakeregfile_128x64' --top htf_sector --out $@.new > $(LAYER_LAYOUT_DIR)/gds.log 2>&1 \
	  || { cat $(LAYER_LAYOUT_DIR)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

layer-layout: $(LAYER_LAYOUT_DIR)/11_eco.odb $(LAYER_LAYOUT_DIR)/htf_sector.final.gds

layer-route-check: $(LAYER_LAYOUT_DIR)/htf_sector.final.def
	@grep -q '^router_violations 0$$' $(LAYER_LAYOUT_DIR)/layer_enable_drc.txt \
	  || { echo "layer-route-check: the change's route has violations"; cat $(LAYER_LAYOUT_DIR)/layer_enable_drc.txt; exit 1; }
	@echo "layer-route-check: no router violations"

.PHONY: layer-layout layer-route-check

# the layout targets of release 1.0 on the change's folders, with the databases taken as built
LAYER_TAKEN := $(addprefix -o $(abspath $(LAYER_LAYOUT_DIR))/,11_eco.odb htf_sector.final.def htf_sector.final.v \
  htf_sector.final.gds htf_sector.placed.def scan_chains.txt clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb) \
  $(addprefix -o $(LAYER_LAYOUT_DIR)/,11_eco.odb htf_sector.final.def htf_sector.final.v htf_sector.final.gds \
  htf_sector.placed.def scan_chains.txt clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb)
LAYER_MAKE = $(MAKE) $(LAYER_TAKEN) LAYOUT_DIR=$(LAYER_LAYOUT_DIR) VIEWS_DIR=$(LAYER_VIEWS_DIR) \
  CHECKS_DIR=$(LAYER_DIR)/checks COMPARE_DIR=$(LAYER_DIR)/views_compare SYNTH_NETLIST=$(LAYER_SYNTH_DIR)/htf_sector.synth.v

.PHONY: layer-views layer-own-checks layer-equiv ci-layer signoff-1.3

layer-views: layer-layout
	@mkdir -p $(LAYER_DIR)
	@md5sum $(LAYER_LAYOUT_DIR)/htf_sector.final.def $(LAYER_LAYOUT_DIR)/htf_sector.final.gds > $(LAYER_DIR)/views.inputs.new; \
	  if ! cmp -s $(LAYER_DIR)/views.inputs.new $(LAYER_DIR)/views.inputs; then \
	    rm -rf $(LAYER_VIEWS_DIR) $(LAYER_DIR)/views_compare; mv $(LAYER_DIR)/views.inputs.new $(LAYER_DIR)/views.inputs; \
	  else rm $(LAYER_DIR)/views.inputs.new; fi
	$(LAYER_MAKE) views

layer: layer-synth layer-views

# the layout checks of release 1.0 on the changed layout, the spare check of a
# release that takes spares, and the latency and four-state tests of its copy
layer-own-checks: layer-views
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --routed --num-columns $(NUM_COLUMNS) \
	  --def $(LAYER_LAYOUT_DIR)/htf_sector.final.def --chains $(LAYER_LAYOUT_DIR)/scan_chains.txt \
	  --figures $(LAYER_LAYOUT_DIR)/floorplan.txt
	$(LAYER_MAKE) check-clock CLOCK_DB=$(LAYER_LAYOUT_DIR)/11_eco.odb CLOCK_SPEF=$(LAYER_VIEWS_DIR)/htf_sector_ss.spef
	$(LAYER_MAKE) check-cells CELLS_DEF=$(LAYER_LAYOUT_DIR)/htf_sector.final.def
	$(LAYER_MAKE) check-clones CLONES_DB=$(LAYER_LAYOUT_DIR)/11_eco.odb
	$(LAYER_MAKE) compare-views
	$(LAYER_MAKE) check-scan SCAN_NETLIST=$(LAYER_LAYOUT_DIR)/htf_sector.final.v
	$(LAYER_MAKE) stage-report STAGE_DB=11_eco CLOCK_TREE_BUILT=1
	$(MAKE) check-spares-taken check-spares-taken-bad layer-layers layer-layers-bad
	$(MAKE) -C $(LAYER_SRC) -f $(abspath tools/sim.mk) latency xprop SIM_DIR=$(abspath $(LAYER_DIR))/sim
	$(MAKE) layer-link-bench

# the rtl with both patches against its synthesis with the equivalence
# checker, and the changed routed netlist against that synthesis, with each
# taken spare flop paired to its register
layer-equiv: layer-synth $(LAYER_LAYOUT_DIR)/htf_sector.final.v $(LAYER_LAYOUT_DIR)/layer_enable_registers.txt
	$(MAKE) equiv SYNTH_DIR=$(LAYER_SYNTH_DIR) RTL_FILES="$(LAYER_RTL_FILES)"
	$(MAKE) equiv-routed EQUIV_ROUTED_NETLIST=$(LAYER_LAYOUT_DIR)/htf_sector.final.v \
	  EQUIV_ROUTED_REFERENCE=$(LAYER_SYNTH_DIR)/htf_sector.synth.v EQUIV_ROUTED_DIR=$(LAYER_DIR)/equiv_routed \
	  EQUIV_ROUTED_MAP=$(LAYER_LAYOUT_DIR)/layer_enable_registers.txt
	$(MAKE) layer-equiv-pairing-bad

LAYER_SIGNOFF := signoff run signoff/htf_sector_eco3.toml

signoff-1.3:
	$(LAYER_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/htf_sector_eco3 > $(SIGNOFF_LOGS)/1.3.log 2>&1; \
	  status=$$?; $(MAKE) layer-own-checks layer-equiv >> $(SIGNOFF_LOGS)/1.3.log 2>&1 || status=1; exit $$status

# worst setup at SS and hold at FF over the endpoints that the change can
# move, on release 1.2 and after the change
$(LAYER_LAYOUT_DIR)/paths_%.txt: export TIMING_DB = $(if $(filter release_1_2,$*),release_1_2.odb,13_layer_enable.odb)
$(LAYER_LAYOUT_DIR)/paths_%.txt: export TIMING_STAGE = $*
$(LAYER_LAYOUT_DIR)/paths_%.txt: export ENDPOINTS_FILE = layer_enable_endpoints.txt

$(LAYER_LAYOUT_DIR)/paths_%.txt: $(LAYER_LAYOUT_DIR)/13_layer_enable.odb eco/path_timing.tcl
	ln -sfn $(abspath $(SPARE_LAYOUT_DIR))/12_spare_cells.odb $(LAYER_LAYOUT_DIR)/release_1_2.odb
	$(call run_change_stage,paths_$*,eco/path_timing.tcl,$(LAYER_LAYOUT_DIR))

.PHONY: layer-paths

layer-paths: $(LAYER_LAYOUT_DIR)/paths_release_1_2.txt $(LAYER_LAYOUT_DIR)/paths_layer_enable.txt
	@cat $^

ci-layer: ci-changes
	@$(call ci_step,layer equivalence,$(MAKE) layer-equiv)
	@$(call ci_step,layer spares and layers,$(MAKE) check-spares-taken check-spares-taken-bad layer-layers layer-layers-bad)
	@$(call ci_step,layer lock and frozen layout,$(LAYER_SIGNOFF) --only lock$(comma)frozen --out build/signoff_layer)
include eco/eco3_checks.mk

# the bench that binds probes into the link units, on the sources of release 1.3
.PHONY: layer-link-bench

layer-link-bench:
	$(MAKE) -C $(LAYER_SRC) -f $(abspath tools/sim.mk) link-bench SIM_DIR=$(abspath $(LAYER_DIR))/sim \
	  LINK_BENCH=$(abspath tests/htf_link_tb.sv)

# the layout picture of release 1.3, with the spares that its change takes
# apart from the free ones (runs/layout.png, generated)
.PHONY: layer-picture

layer-picture: $(LAYER_LAYOUT_DIR)/htf_sector.final.def
	$(MAKE) -o $(LAYER_LAYOUT_DIR)/htf_sector.final.def LAYOUT_DIR=$(LAYER_LAYOUT_DIR) PICTURE_TAKEN="release 1.3" \
	  runs-picture
