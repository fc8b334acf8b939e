# release 1.4: every register of a domain enters reset at one edge of its own
# clock, made as a change on the routed database of release 1.3. Its patch of
# the rtl and tests follows release 1.3's two on a copy of its own.
RESET_NAME := eco4
RESET_DIR := build/$(RESET_NAME)
RESET_PATCH := eco/reset_entry.patch
RESET_SRC := $(RESET_DIR)/src
RESET_SYNTH_DIR := $(RESET_DIR)/synth
RESET_LAYOUT_DIR := $(RESET_DIR)/layout
RESET_VIEWS_DIR := $(RESET_DIR)/views
RESET_RTL_FILES := $(addprefix $(RESET_SRC)/,$(RTL_FILES) rtl/htf_reset_status.sv)

.PHONY: reset reset-src reset-synth

reset-src: $(RESET_SRC)/design.json

$(RESET_DIR)/src.inputs: $(ECO_SOURCES) $(ECO_PATCH) $(LAYER_PATCH) $(RESET_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SOURCES) $(ECO_PATCH) $(LAYER_PATCH) $(RESET_PATCH) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(RESET_SRC)/design.json: $(RESET_DIR)/src.inputs
	rm -rf $(RESET_SRC)
	mkdir -p $(RESET_SRC)
	cp -r rtl tb model tests sim design.json $(RESET_SRC)
	cd $(RESET_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	cd $(RESET_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(LAYER_PATCH))
	cd $(RESET_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(RESET_PATCH))
	sed -i 's#"\(rtl\|tb\|model\|tests\|sim\)/#"$(RESET_SRC)/\1/#' $@

reset-synth: $(RESET_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(RESET_SYNTH_DIR) RTL_FILES="$(RESET_RTL_FILES)"

# the synthesis with each register named as release 1.3's routed netlist names
# it: synthesis tags a register by the kind of reset that it sees, and the
# reset that now comes from a flop is built as gates and tagged otherwise, so
# sign-off's equiv would pair the registers by name with none of those tags.
# Only names change (scripts/register_names.py); sign-off's equiv reads this
# netlist, and the equivalence checker and the open-tool pairing the synthesis.
RESET_NAMED := $(RESET_SYNTH_DIR)/htf_sector.named.v
RESET_NAMED_INPUTS := scripts/register_names.py $(RESET_SYNTH_DIR)/htf_sector.synth.v $(LAYER_LAYOUT_DIR)/htf_sector.final.v

.PHONY: reset-named register-names-bad

reset-named: reset-synth
	$(MAKE) $(RESET_NAMED)

$(RESET_SYNTH_DIR)/named.inputs: $(RESET_NAMED_INPUTS) FORCE
	@md5sum $(RESET_NAMED_INPUTS) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(RESET_NAMED): $(RESET_SYNTH_DIR)/named.inputs
	$(PYTHON) scripts/register_names.py --netlist $(RESET_SYNTH_DIR)/htf_sector.synth.v \
	  --like $(LAYER_LAYOUT_DIR)/htf_sector.final.v --out $@.new --record $(RESET_SYNTH_DIR)/register_names.txt
	mv $@.new $@

# a reference of another design is refused
register-names-bad:
	@mkdir -p $(RESET_DIR)/checks
	@$(PYTHON) scripts/register_names.py --netlist tests/cases/equiv_layer_synth.v --like tests/cases/equiv_bad_synth.v \
	  --out $(RESET_DIR)/checks/register_names_bad.v --record $(RESET_DIR)/checks/register_names_bad.txt \
	  > $(RESET_DIR)/checks/register_names_bad.log 2>&1; status=$$?; cat $(RESET_DIR)/checks/register_names_bad.log; \
	  test $$status -ne 0 && grep -q 'fewer than half' $(RESET_DIR)/checks/register_names_bad.log \
	  && test ! -e $(RESET_DIR)/checks/register_names_bad.v && echo "register-names-bad: refused as expected" \
	  || { echo "register-names-bad: a reference of another design was not refused"; exit 1; }

# the change's stage on the final database of release 1.3, by its own name
# since 11_eco.odb there is a link
RESET_START_DB := $(LAYER_LAYOUT_DIR)/13_layer_enable.odb
RESET_STAGE_INPUTS := eco/reset_entry.tcl eco/layer_procs.tcl eco/spare_procs.tcl $(ECO_COMMON) $(RESET_START_DB)

$(RESET_LAYOUT_DIR)/reset_entry.inputs: $(RESET_STAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(RESET_STAGE_INPUTS) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# the start on every target of the stage, since make may reach it through any of them
RESET_STAGE_TARGETS := $(addprefix $(RESET_LAYOUT_DIR)/,14_reset_entry.odb htf_sector.final.def htf_sector.final.v \
  scan_chains.txt)

$(RESET_STAGE_TARGETS): export RESET_START_DB := $(abspath $(LAYER_LAYOUT_DIR)/13_layer_enable.odb)

$(RESET_STAGE_TARGETS) &: $(RESET_LAYOUT_DIR)/reset_entry.inputs
	$(call run_change_stage,reset_entry,eco/reset_entry.tcl,$(RESET_LAYOUT_DIR))

# the final database takes the name that the view scripts read, beside the
# files that release 1.3's final database rule copies and release 1.3's spare
# pairing; the link comes after the copy, so that a failed copy leaves no target
$(RESET_LAYOUT_DIR)/11_eco.odb: $(RESET_LAYOUT_DIR)/14_reset_entry.odb $(LAYER_LAYOUT_DIR)/11_eco.odb
	cp $(LAYER_LAYOUT_DIR)/clone_record.txt $(LAYER_LAYOUT_DIR)/floorplan.txt \
	  $(LAYER_LAYOUT_DIR)/layer_enable_registers.txt $(RESET_LAYOUT_DIR)
	ln -sfn 14_reset_entry.odb $@

$(RESET_LAYOUT_DIR)/htf_sector.final.gds: $(RESET_LAYOUT_DIR)/htf_sector.final.def scripts/merge_gds.py
	@echo "reset stage gds"
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --black-box 'fakeregfile_128x64' --top htf_sector --out $@.new > $(RESET_LAYOUT_DIR)/gds.log 2>&1 \
	  || { cat $(RESET_LAYOUT_DIR)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: reset-layout reset-route-check

reset-layout: $(RESET_LAYOUT_DIR)/11_eco.odb $(RESET_LAYOUT_DIR)/htf_sector.final.gds

reset-route-check: $(RESET_LAYOUT_DIR)/htf_sector.final.def
	@grep -q '^router_violations 0$$' $(RESET_LAYOUT_DIR)/reset_entry_drc.txt \
	  || { echo "reset-route-check: the change's route has violations"; cat $(RESET_LAYOUT_DIR)/reset_entry_drc.txt; exit 1; }
	@echo "reset-route-check: no router violations"

# the layout targets of release 1.0 on the change's folders, with the databases taken as built
RESET_TAKEN := $(addprefix -o $(abspath $(RESET_LAYOUT_DIR))/,11_eco.odb htf_sector.final.def htf_sector.final.v \
  htf_sector.final.gds htf_sector.placed.def scan_chains.txt clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb) \
  $(addprefix -o $(RESET_LAYOUT_DIR)/,11_eco.odb htf_sector.final.def htf_sector.final.v htf_sector.final.gds \
  htf_sector.placed.def scan_chains.txt clone_record.txt floorplan.txt 8_clock_tree.odb 7_detail_place.odb)
RESET_MAKE = $(MAKE) $(RESET_TAKEN) LAYOUT_DIR=$(RESET_LAYOUT_DIR) VIEWS_DIR=$(RESET_VIEWS_DIR) \
  CHECKS_DIR=$(RESET_DIR)/checks COMPARE_DIR=$(RESET_DIR)/views_compare SYNTH_NETLIST=$(RESET_SYNTH_DIR)/htf_sector.synth.v

.PHONY: reset-views reset-own-checks reset-equiv reset-link-bench ci-reset signoff-1.4

reset-views: reset-layout
	@mkdir -p $(RESET_DIR)
	@md5sum $(RESET_LAYOUT_DIR)/htf_sector.final.def $(RESET_LAYOUT_DIR)/htf_sector.final.gds > $(RESET_DIR)/views.inputs.new; \
	  if ! cmp -s $(RESET_DIR)/views.inputs.new $(RESET_DIR)/views.inputs; then \
	    rm -rf $(RESET_VIEWS_DIR) $(RESET_DIR)/views_compare; mv $(RESET_DIR)/views.inputs.new $(RESET_DIR)/views.inputs; \
	  else rm $(RESET_DIR)/views.inputs.new; fi
	$(RESET_MAKE) views

reset: reset-named reset-views

# the layout checks of release 1.0 on the changed layout, the reset entry of
# its routed netlist, and the latency, four-state and probe benches of its copy
reset-own-checks: reset-views
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --routed --num-columns $(NUM_COLUMNS) \
	  --def $(RESET_LAYOUT_DIR)/htf_sector.final.def --chains $(RESET_LAYOUT_DIR)/scan_chains.txt \
	  --figures $(RESET_LAYOUT_DIR)/floorplan.txt
	$(RESET_MAKE) check-clock CLOCK_DB=$(RESET_LAYOUT_DIR)/11_eco.odb CLOCK_SPEF=$(RESET_VIEWS_DIR)/htf_sector_ss.spef
	$(RESET_MAKE) check-cells CELLS_DEF=$(RESET_LAYOUT_DIR)/htf_sector.final.def
	$(RESET_MAKE) check-clones CLONES_DB=$(RESET_LAYOUT_DIR)/11_eco.odb
	$(RESET_MAKE) compare-views
	$(RESET_MAKE) check-scan SCAN_NETLIST=$(RESET_LAYOUT_DIR)/htf_sector.final.v
	$(RESET_MAKE) stage-report STAGE_DB=11_eco CLOCK_TREE_BUILT=1
	$(RESET_MAKE) check-reset-entry RESET_ENTRY_NETLIST=$(RESET_LAYOUT_DIR)/htf_sector.final.v
	$(MAKE) check-reset-entry-bad
	$(MAKE) -C $(RESET_SRC) -f $(abspath tools/sim.mk) latency xprop SIM_DIR=$(abspath $(RESET_DIR))/sim
	$(MAKE) reset-link-bench

# the rtl with its three patches against its synthesis with the equivalence
# checker, and the changed routed netlist against that synthesis, with release
# 1.3's spare flops paired to their registers. The synthesis builds the reset
# of most registers as gates now that it comes from a flop, so the open tools
# prove the outputs that the whole run leaves open one part at a time.
reset-equiv: reset-synth $(RESET_LAYOUT_DIR)/htf_sector.final.v $(RESET_LAYOUT_DIR)/11_eco.odb
	$(MAKE) equiv SYNTH_DIR=$(RESET_SYNTH_DIR) RTL_FILES="$(RESET_RTL_FILES)"
	$(MAKE) equiv-routed EQUIV_ROUTED_NETLIST=$(RESET_LAYOUT_DIR)/htf_sector.final.v \
	  EQUIV_ROUTED_REFERENCE=$(RESET_SYNTH_DIR)/htf_sector.synth.v EQUIV_ROUTED_DIR=$(RESET_DIR)/equiv_routed \
	  EQUIV_ROUTED_MAP=$(RESET_LAYOUT_DIR)/layer_enable_registers.txt EQUIV_ROUTED_PARTITION=1
	$(MAKE) equiv-routed-partition-bad EQUIV_ROUTED_DIR=$(RESET_DIR)/equiv_routed

RESET_SIGNOFF := signoff run signoff/htf_sector_eco4.toml

signoff-1.4: $(RESET_NAMED)
	$(RESET_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/htf_sector_eco4 > $(SIGNOFF_LOGS)/1.4.log 2>&1; \
	  status=$$?; $(MAKE) reset-own-checks reset-equiv >> $(SIGNOFF_LOGS)/1.4.log 2>&1 || status=1; exit $$status

# the bench that binds probes into the link units, on the sources of release 1.4
reset-link-bench:
	$(MAKE) -C $(RESET_SRC) -f $(abspath tools/sim.mk) link-bench SIM_DIR=$(abspath $(RESET_DIR))/sim \
	  LINK_BENCH=$(abspath tests/htf_link_tb.sv)

ci-reset: ci-changes
	@$(call ci_step,reset equivalence,$(MAKE) reset-equiv)
	@$(call ci_step,reset register names,$(MAKE) reset-named register-names-bad)
	@$(call ci_step,reset entry,$(MAKE) $(RESET_TAKEN) LAYOUT_DIR=$(RESET_LAYOUT_DIR) CHECKS_DIR=$(RESET_DIR)/checks \
	  check-reset-entry check-reset-entry-bad)
	@$(call ci_step,reset lock and frozen layout,$(RESET_SIGNOFF) --only lock$(comma)frozen --out build/signoff_reset)

# worst setup at SS and hold at FF over the endpoints that the change can
# move, on release 1.3 and after the change
$(RESET_LAYOUT_DIR)/paths_%.txt: export TIMING_DB = $(if $(filter release_1_3,$*),release_1_3.odb,14_reset_entry.odb)
$(RESET_LAYOUT_DIR)/paths_%.txt: export TIMING_STAGE = $*
$(RESET_LAYOUT_DIR)/paths_%.txt: export ENDPOINTS_FILE = reset_entry_endpoints.txt

$(RESET_LAYOUT_DIR)/paths_%.txt: $(RESET_LAYOUT_DIR)/14_reset_entry.odb eco/path_timing.tcl
	ln -sfn $(abspath $(LAYER_LAYOUT_DIR))/13_layer_enable.odb $(RESET_LAYOUT_DIR)/release_1_3.odb
	$(call run_change_stage,paths_$*,eco/path_timing.tcl,$(RESET_LAYOUT_DIR))

.PHONY: reset-paths reset-picture

reset-paths: $(RESET_LAYOUT_DIR)/paths_release_1_3.txt $(RESET_LAYOUT_DIR)/paths_reset_entry.txt
	@cat $^

# the layout picture of release 1.4, with the spares that release 1.3 took
# (runs/layout.png, generated)
reset-picture: $(RESET_LAYOUT_DIR)/htf_sector.final.def
	$(MAKE) -o $(RESET_LAYOUT_DIR)/htf_sector.final.def LAYOUT_DIR=$(RESET_LAYOUT_DIR) PICTURE_TAKEN="release 1.3" \
	  runs-picture
