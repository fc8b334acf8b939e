# own checks of release 1.3, whose new cells are spares taken from the
# groups of release 1.2
LAYER_CHECKS_DIR ?= $(LAYER_DIR)/checks
LAYER_TAKEN_LIST := $(LAYER_LAYOUT_DIR)/layer_enable_taken.txt
LAYER_CHAIN_RECORD := $(LAYER_LAYOUT_DIR)/scan_chains.txt

.PHONY: check-spares-taken check-spares-taken-bad layer-equiv-pairing-bad layer-layers layer-layers-bad

# spares taken and free

# the reach to a complete group is a rule of the release that places the
# spares, so here the reach of each kind is only reported
SPARES_TAKEN_ARGS = $(addprefix --lef ,$(CHECK_LEFS)) --mix $(SPARE_MIX) --max-spread $(SPARES_MAX_SPREAD)

check-spares-taken: $(LAYER_LAYOUT_DIR)/htf_sector.final.def scripts/check_spares.py $(SPARE_MIX)
	@mkdir -p $(LAYER_CHECKS_DIR)
	$(PYTHON) scripts/check_spares.py $(SPARES_TAKEN_ARGS) --def $(LAYER_LAYOUT_DIR)/htf_sector.final.def \
	  --taken $(LAYER_TAKEN_LIST) --chains $(LAYER_CHAIN_RECORD) --report $(LAYER_CHECKS_DIR)/spare_check_taken.txt

# a taken gate with an input on no net, a taken flop whose scan input stayed on
# its group's tie and a taken gate on the tie of the other group must fail; once
# mended, with the flop stitched after the hold buffer, the case passes
SPARES_TAKEN_CASE := tests/cases/spares_taken_bad
SPARES_TAKEN_BAD := $(LAYER_CHECKS_DIR)/spare_check_taken_bad

check-spares-taken-bad: scripts/check_spares.py $(SPARE_MIX) $(SPARES_TAKEN_CASE).def $(SPARES_TAKEN_CASE).txt \
  $(SPARES_TAKEN_CASE)_chains.txt
	@mkdir -p $(LAYER_CHECKS_DIR)
	@rm -f $(SPARES_TAKEN_BAD).txt $(SPARES_TAKEN_BAD)_mended.txt
	@$(PYTHON) scripts/check_spares.py $(SPARES_TAKEN_ARGS) --def $(SPARES_TAKEN_CASE).def \
	  --taken $(SPARES_TAKEN_CASE).txt --chains $(SPARES_TAKEN_CASE)_chains.txt --report $(SPARES_TAKEN_BAD).txt \
	  > $(SPARES_TAKEN_BAD).log 2>&1; status=$$?; cat $(SPARES_TAKEN_BAD).log; \
	  test $$status -eq 1 \
	  && grep -q '^FAIL spare_g01_NAND2x1_0: input B is floating, on no net$$' $(SPARES_TAKEN_BAD).txt \
	  && grep -q '^FAIL spare_g01_SDFHx1_0: SI is on the tie net spare_g01_low, so the flop is off every scan chain$$' \
	    $(SPARES_TAKEN_BAD).txt \
	  && grep -q '^FAIL spare_g00_NOR2x1_0: input B is on spare_g01_low, the tie of g01, not of its own group$$' \
	    $(SPARES_TAKEN_BAD).txt \
	  && grep -q '^spare check failed: 3 failures$$' $(SPARES_TAKEN_BAD).txt \
	  || { echo "check-spares-taken-bad: the check did not refuse the bad case as expected"; exit 1; }
	@sed -e '/^- spare_g01_low /s/ ( spare_g01_SDFHx1_0 SI ) ( spare_g00_NOR2x1_0 B )$$//' \
	  -e '/^- spare_g00_low /s/$$/ ( spare_g00_NOR2x1_0 B )/' \
	  -e '/^- spare_g01_high /s/$$/ ( spare_g01_NAND2x1_0 B )/' \
	  -e '/^- scan_tail /s/( PIN scan_out\[0\] )/( spare_g01_SDFHx1_0 SI )/' \
	  -e '/^- flag_q /s/ ;$$/ ( PIN scan_out[0] ) ;/' \
	  -e 's/^- scan_out\[0\] + NET scan_tail /- scan_out[0] + NET flag_q /' \
	  $(SPARES_TAKEN_CASE).def > $(SPARES_TAKEN_BAD)_mended.def
	@sed -e 's/ length 2$$/ length 3/' -e '$$a\  spare_g01_SDFHx1_0' $(SPARES_TAKEN_CASE)_chains.txt \
	  > $(SPARES_TAKEN_BAD)_mended_chains.txt
	@$(PYTHON) scripts/check_spares.py $(SPARES_TAKEN_ARGS) --def $(SPARES_TAKEN_BAD)_mended.def \
	  --taken $(SPARES_TAKEN_CASE).txt --chains $(SPARES_TAKEN_BAD)_mended_chains.txt \
	  --report $(SPARES_TAKEN_BAD)_mended.txt > $(SPARES_TAKEN_BAD)_mended.log 2>&1; status=$$?; \
	  test $$status -eq 0 \
	  && grep -q '^taken flops on chains  *2$$' $(SPARES_TAKEN_BAD)_mended.txt \
	  && grep -q '^spare check passed: 0 failures$$' $(SPARES_TAKEN_BAD)_mended.txt \
	  || { cat $(SPARES_TAKEN_BAD)_mended.log; \
	  echo "check-spares-taken-bad: the mended case does not pass with both flops on the chain"; exit 1; }
	@echo "check-spares-taken-bad: refused as expected"

# pairing of the taken flops

# equiv-routed pairs each taken flop with its register when this names the
# map (layer_enable_registers.txt of the change)
EQUIV_ROUTED_MAP ?=
EQUIV_ROUTED_ARGS += $(if $(EQUIV_ROUTED_MAP),--register-map $(EQUIV_ROUTED_MAP))

# two register bits and their copies made from spare flops, where the copies
# store the complement: the case is proved with its map and must be refused
# with exit 1 (2 is no answer) once the two copies swap registers in the map
LAYER_PAIRING_CASE := tests/cases/equiv_layer
LAYER_PAIRING_BAD := $(LAYER_CHECKS_DIR)/pairing_bad

# $(1) map, $(2) work folder
layer_pairing = $(PYTHON) scripts/register_equiv.py --reference $(LAYER_PAIRING_CASE)_synth.v \
  --netlist $(LAYER_PAIRING_CASE)_routed.v $(EQUIV_ROUTED_ARGS) --register-map $(1) --work $(2) \
  > $(2).log 2>&1; status=$$?; cat $(2).log

layer-equiv-pairing-bad: scripts/register_equiv.py $(LAYER_PAIRING_CASE)_synth.v $(LAYER_PAIRING_CASE)_routed.v \
  $(LAYER_PAIRING_CASE)_registers.txt
	@rm -rf $(LAYER_PAIRING_BAD)
	@mkdir -p $(LAYER_PAIRING_BAD)
	@$(call layer_pairing,$(LAYER_PAIRING_CASE)_registers.txt,$(LAYER_PAIRING_BAD)/case); \
	  test $$status -eq 0 && grep -q '^equivalence: PASS' $(LAYER_PAIRING_BAD)/case.log \
	  && grep -q '^equivalence: 4 taken flops paired by the map, 2 of them store the complement' \
	    $(LAYER_PAIRING_BAD)/case.log \
	  || { echo "layer-equiv-pairing-bad: the case is not proved with its map (exit $$status)"; exit 1; }
	@awk '$$1 == "spare_g01_SDFHx1_0" { $$2 = "u_event_ctl.layer_enable_copy[1]" } \
	  $$1 == "spare_g01_SDFHx1_1" { $$2 = "u_event_ctl.layer_enable_copy[0]" } { print }' \
	  $(LAYER_PAIRING_CASE)_registers.txt > $(LAYER_PAIRING_BAD)/swapped.txt
	@! cmp -s $(LAYER_PAIRING_CASE)_registers.txt $(LAYER_PAIRING_BAD)/swapped.txt \
	  || { echo "layer-equiv-pairing-bad: the map could not be swapped"; exit 1; }
	@$(call layer_pairing,$(LAYER_PAIRING_BAD)/swapped.txt,$(LAYER_PAIRING_BAD)/swapped); \
	  test $$status -eq 1 && grep -q '^equivalence: FAIL, the netlists differ' $(LAYER_PAIRING_BAD)/swapped.log \
	  || { echo "layer-equiv-pairing-bad: the swapped map was not refused with exit 1 (exit $$status)"; exit 1; }
	@echo "layer-equiv-pairing-bad: refused as expected"

# kept layers

# every layer below V0 in the PDK's layer map and the power mesh on M8, V8 and
# M9; a layer that the map does not name fails as well when it differs
LAYER_KEPT := well fin P_SUB Gate Dummy GCut Active Nselect Pselect LIG LISD SDT SLVT LVT SRAMDRC SRAMVT M8 V8 M9
LAYER_COMPARE_THREADS ?= 4

# $(1) earlier GDS, $(2) later GDS, $(3) report name
layer_compare = $(PYTHON) scripts/compare_gds_layers.py $(1) $(2) --top htf_sector --platform $(PLATFORM_DIR) \
  --threads $(LAYER_COMPARE_THREADS) --kept '$(LAYER_KEPT)' --rst $(3).rst --tsv $(3).tsv > $(3).log 2>&1; \
  status=$$?; cat $(3).log

LAYER_GDS_EARLIER := $(SPARE_LAYOUT_DIR)/htf_sector.final.gds
LAYER_GDS := $(LAYER_LAYOUT_DIR)/htf_sector.final.gds

layer-layers: $(LAYER_GDS_EARLIER) $(LAYER_GDS) scripts/compare_gds_layers.py
	@mkdir -p $(LAYER_CHECKS_DIR)
	@$(call layer_compare,$(LAYER_GDS_EARLIER),$(LAYER_GDS),$(LAYER_CHECKS_DIR)/layers); \
	  test $$status -eq 0 && grep -q '^no kept layer differs' $(LAYER_CHECKS_DIR)/layers.log \
	  || { echo "layer-layers: a kept layer differs from release 1.2, or the comparison did not run (exit $$status)"; \
	  exit 1; }

# release 1.2 placed its spares in the room of fillers, so its base layers
# differ from release 1.1 and the comparison must refuse it with exit 1
layer-layers-bad: $(ECO_LAYOUT_DIR)/htf_sector.final.gds $(LAYER_GDS_EARLIER) scripts/compare_gds_layers.py
	@mkdir -p $(LAYER_CHECKS_DIR)
	@$(call layer_compare,$(ECO_LAYOUT_DIR)/htf_sector.final.gds,$(LAYER_GDS_EARLIER),$(LAYER_CHECKS_DIR)/layers_bad); \
	  test $$status -eq 1 && grep -q '^kept layers differ: .*11/0 Active' $(LAYER_CHECKS_DIR)/layers_bad.log \
	  && echo "layer-layers-bad: refused as expected" \
	  || { echo "layer-layers-bad: release 1.2 was not refused against release 1.1 on its base layers (exit $$status)"; \
	  exit 1; }
