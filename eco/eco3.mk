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

$(LAYER_LAYOUT_DIR)/13_layer_enable.odb: export LAYER_START_DB := $(abspath $(SPARE_LAYOUT_DIR)/12_spare_cells.odb)

$(LAYER_LAYOUT_DIR)/13_layer_enable.odb $(LAYER_LAYOUT_DIR)/htf_sector.final.def $(LAYER_LAYOUT_DIR)/htf_sector.final.v \
  $(LAYER_LAYOUT_DIR)/scan_chains.txt &: $(LAYER_LAYOUT_DIR)/layer_enable.inputs
	$(call run_change_stage,layer_enable,eco/layer_enable.tcl,$(LAYER_LAYOUT_DIR))

# the final database takes the name that the view scripts read
$(LAYER_LAYOUT_DIR)/11_eco.odb: $(LAYER_LAYOUT_DIR)/13_layer_enable.odb
	ln -sfn 13_layer_enable.odb $@
	cp $(SPARE_LAYOUT_DIR)/clone_record.txt $(SPARE_LAYOUT_DIR)/floorplan.txt $(LAYER_LAYOUT_DIR)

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
