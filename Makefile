# the size follows the rtl default unless given on the command line
# the layout repeats exactly only at one thread count, so every build places and routes at this one
LAYOUT_THREADS := 8
SIGNOFF_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

SYNTH_MK ?= tools/synth.mk
include $(SYNTH_MK)
include tools/layout.mk

LAYOUT_DIR ?= build/layout
SYNTH_NETLIST ?= build/synth/htf_sector.synth.v
FUNC_SDC ?= constraints/htf_sector.func.sdc

export PLATFORM_DIR
export LAYOUT_DIR := $(abspath $(LAYOUT_DIR))
export NETLIST := $(abspath $(SYNTH_NETLIST))
export SDC_FILE := $(abspath $(FUNC_SDC))

.PHONY: place cts route eco gds views layout check-floorplan check-floorplan-bad check-floorplan-spare-bad \
  check-scan-spare-bad check-spares check-spares-bad picture runs-picture stage-report clean-layout FORCE

place: $(LAYOUT_DIR)/htf_sector.placed.def
cts: $(LAYOUT_DIR)/8_clock_tree.odb
route: $(LAYOUT_DIR)/10_detail_route.odb
eco: $(LAYOUT_DIR)/htf_sector.final.def
gds: $(LAYOUT_DIR)/htf_sector.final.gds
layout: gds

# a stage reruns when the content of its script, settings or inputs changes,
# or when the database before it is rebuilt
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(LAYOUT_OPTIONS_FILE)

LAYOUT_STAGES := floorplan pdn scan_swap global_place clone scan_stitch detail_place \
  clock_tree global_route detail_route eco

.SECONDEXPANSION:
$(patsubst %,$(LAYOUT_DIR)/%.inputs,$(LAYOUT_STAGES)): $(LAYOUT_DIR)/%.inputs: $$(STAGE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAGE_INPUTS_$*) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

STAGE_INPUTS_floorplan := flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) $(FUNC_SDC)
STAGE_INPUTS_pdn := flow/pdn.tcl $(FLOW_COMMON)
STAGE_INPUTS_scan_swap := flow/scan_swap.tcl $(FLOW_COMMON)
STAGE_INPUTS_global_place := flow/global_place.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAGE_INPUTS_clone := flow/clone.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAGE_INPUTS_scan_stitch := flow/scan_stitch.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAGE_INPUTS_detail_place := flow/detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAGE_INPUTS_clock_tree := flow/clock_tree.tcl flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAGE_INPUTS_global_route := flow/global_route.tcl flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAGE_INPUTS_detail_route := flow/detail_route.tcl flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAGE_INPUTS_eco := flow/eco.tcl flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	$(call run_layout_stage,floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/pdn.inputs
	$(call run_layout_stage,pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/scan_swap.inputs
	$(call run_layout_stage,scan_swap,flow/scan_swap.tcl)

$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/global_place.inputs
	$(call run_layout_stage,global_place,flow/global_place.tcl)

$(LAYOUT_DIR)/5_clone.odb: $(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/clone.inputs
	$(call run_layout_stage,clone,flow/clone.tcl)

$(LAYOUT_DIR)/6_scan_stitch.odb: $(LAYOUT_DIR)/5_clone.odb $(LAYOUT_DIR)/scan_stitch.inputs
	$(call run_layout_stage,scan_stitch,flow/scan_stitch.tcl)

$(LAYOUT_DIR)/7_detail_place.odb $(LAYOUT_DIR)/htf_sector.placed.def &: $(LAYOUT_DIR)/6_scan_stitch.odb $(LAYOUT_DIR)/detail_place.inputs
	$(call run_layout_stage,detail_place,flow/detail_place.tcl)

$(LAYOUT_DIR)/8_clock_tree.odb: $(LAYOUT_DIR)/7_detail_place.odb $(LAYOUT_DIR)/clock_tree.inputs
	$(call run_layout_stage,clock_tree,flow/clock_tree.tcl)

$(LAYOUT_DIR)/9_global_route.odb: $(LAYOUT_DIR)/8_clock_tree.odb $(LAYOUT_DIR)/global_route.inputs
	$(call run_layout_stage,global_route,flow/global_route.tcl)

$(LAYOUT_DIR)/10_detail_route.odb $(LAYOUT_DIR)/htf_sector.routed.def &: $(LAYOUT_DIR)/9_global_route.odb \
  $(LAYOUT_DIR)/detail_route.inputs
	$(call run_layout_stage,detail_route,flow/detail_route.tcl)

# the ECO stage leaves a routed design that meets timing as it is
$(LAYOUT_DIR)/11_eco.odb $(LAYOUT_DIR)/htf_sector.final.def $(LAYOUT_DIR)/htf_sector.final.v &: \
  $(LAYOUT_DIR)/10_detail_route.odb $(LAYOUT_DIR)/eco.inputs
	$(call run_layout_stage,eco,flow/eco.tcl)

# standard cells from the PDK's layouts; the register files have none and stay empty black boxes
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/htf_sector.final.gds: $(LAYOUT_DIR)/htf_sector.final.def scripts/merge_gds.py
	@echo "layout stage gds"
	@start=$$(date +%s); \
	  $(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --black-box 'fakeregfile_128x64' --top htf_sector --out $@.new > $(LAYOUT_DIR)/gds.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/gds.log; rm -f $@.new; exit 1; }; \
	  mv $@.new $@; \
	  echo "gds $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/stage_times.txt

# hand-off views, each timing corner and each mode in a session of its own
VIEWS_DIR ?= build/views
SHIFT_SDC ?= constraints/htf_sector.shift.sdc
export VIEWS_DIR := $(abspath $(VIEWS_DIR))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/htf_sector,.lef .v _ss.lib _ff.lib _ss.spef _ff.spef .func.sdc .shift.sdc .gds)

views: $(VIEW_FILES)

# a view is rewritten when its database is rebuilt or the content of its scripts and constraints changes
VIEW_STAGES := abstract_view timing_view mode_view
STAGE_INPUTS_abstract_view := flow/abstract_view.tcl $(FLOW_COMMON)
STAGE_INPUTS_timing_view := flow/timing_view.tcl flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAGE_INPUTS_mode_view := flow/mode_view.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(patsubst %,$(VIEWS_DIR)/%.inputs,$(VIEW_STAGES)): $(VIEWS_DIR)/%.inputs: $$(STAGE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAGE_INPUTS_$*) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(VIEWS_DIR)/htf_sector.lef $(VIEWS_DIR)/htf_sector.v &: $(LAYOUT_DIR)/11_eco.odb $(VIEWS_DIR)/abstract_view.inputs
	@mkdir -p $(VIEWS_DIR)
	$(call run_layout_stage,abstract_view,flow/abstract_view.tcl)

$(VIEWS_DIR)/htf_sector_%.lib $(VIEWS_DIR)/htf_sector_%.spef &: $(LAYOUT_DIR)/11_eco.odb $(VIEWS_DIR)/timing_view.inputs
	@mkdir -p $(VIEWS_DIR)
	$(call run_layout_stage,timing_view_$*,flow/timing_view.tcl)

$(VIEWS_DIR)/htf_sector_%.lib $(VIEWS_DIR)/htf_sector_%.spef: export VIEW_CORNER = $*
$(VIEWS_DIR)/htf_sector.%.sdc: export VIEW_MODE = $*
$(VIEWS_DIR)/htf_sector.func.sdc: export VIEW_SDC = $(abspath $(FUNC_SDC))
$(VIEWS_DIR)/htf_sector.shift.sdc: export VIEW_SDC = $(abspath $(SHIFT_SDC))

$(VIEWS_DIR)/htf_sector.%.sdc: $(LAYOUT_DIR)/11_eco.odb $(VIEWS_DIR)/mode_view.inputs
	@mkdir -p $(VIEWS_DIR)
	$(call run_layout_stage,mode_view_$*,flow/mode_view.tcl)

$(VIEWS_DIR)/htf_sector.gds: $(LAYOUT_DIR)/htf_sector.final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# hand-off timing models against flat timing of the routed block, at both corners
COMPARE_DIR ?= build/views_compare
COMPARE_TOLERANCE ?= 5
COMPARE_THREADS ?= 4

# $(1) step, $(2) corner, $(3) timing model, $(4) work folder
compare_views_step = COMPARE_STEP=$(1) COMPARE_CORNER=$(2) COMPARE_MODEL=$(abspath $(3)) \
  COMPARE_LEF=$(VIEWS_DIR)/htf_sector.lef COMPARE_NETLIST=$(VIEWS_DIR)/htf_sector.v \
  COMPARE_SPEF=$(VIEWS_DIR)/htf_sector_$(2).spef COMPARE_SDC=$(SDC_FILE) COMPARE_DIR=$(abspath $(4)) \
  COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) THREADS=$(COMPARE_THREADS) \
  openroad -threads $(COMPARE_THREADS) -no_init -no_splash -exit scripts/compare_views.tcl \
  > $(4)/$(1)$(if $(2),_$(2)).log 2>&1

COMPARE_INPUTS = scripts/compare_views.tcl flow/setup.tcl flow/corners.tcl $(FUNC_SDC)

$(COMPARE_DIR)/figures_flat_%.txt: $(VIEWS_DIR)/htf_sector.v $(VIEWS_DIR)/htf_sector_%.spef $(COMPARE_INPUTS)
	@mkdir -p $(@D)
	@$(call compare_views_step,flat,$*,,$(@D)) || { tail -20 $(@D)/flat_$*.log; exit 1; }

$(COMPARE_DIR)/figures_model_%.txt: $(VIEWS_DIR)/htf_sector_%.lib $(VIEWS_DIR)/htf_sector.lef $(COMPARE_INPUTS)
	@mkdir -p $(@D)
	@$(call compare_views_step,model,$*,$(VIEWS_DIR)/htf_sector_$*.lib,$(@D)) || { tail -20 $(@D)/model_$*.log; exit 1; }

.PHONY: compare-views compare-views-bad

compare-views: $(foreach side,model flat,$(foreach corner,ss ff,$(COMPARE_DIR)/figures_$(side)_$(corner).txt))
	@$(call compare_views_step,table,,,$(COMPARE_DIR)); status=$$?; cat $(COMPARE_DIR)/table.log; \
	  test $$status -eq 0 && grep -q '^views comparison passed' $(COMPARE_DIR)/table.log \
	  || { echo "compare-views: the timing models differ from flat timing (exit $$status)"; exit 1; }

# the slow model in place of the fast one must fail at FF, with exit 1, and pass at SS
COMPARE_BAD_DIR := $(COMPARE_DIR)/bad

compare-views-bad: $(COMPARE_DIR)/figures_model_ss.txt $(COMPARE_DIR)/figures_flat_ss.txt \
  $(COMPARE_DIR)/figures_flat_ff.txt
	@rm -rf $(COMPARE_BAD_DIR)
	@mkdir -p $(COMPARE_BAD_DIR)
	@cp $^ $(COMPARE_BAD_DIR)
	@$(call compare_views_step,model,ff,$(VIEWS_DIR)/htf_sector_ss.lib,$(COMPARE_BAD_DIR)) \
	  || { tail -20 $(COMPARE_BAD_DIR)/model_ff.log; exit 1; }
	@$(call compare_views_step,table,,,$(COMPARE_BAD_DIR)); status=$$?; cat $(COMPARE_BAD_DIR)/table.log; \
	  test $$status -eq 1 \
	  && grep -q '^  fitter_link max at ff on clk: model' $(COMPARE_BAD_DIR)/table.log \
	  && ! grep -q '^  .* at ss' $(COMPARE_BAD_DIR)/table.log \
	  && echo "compare-views-bad: refused as expected" \
	  || { echo "compare-views-bad: the comparison did not refuse the slow model at FF as expected"; exit 1; }

# floorplan and scan targets, held against the placed design
CHECK_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECK_ARGS = $(addprefix --lef ,$(CHECK_LEFS)) --settings flow/settings.tcl --floorplan flow/floorplan.tcl

check-floorplan: $(LAYOUT_DIR)/htf_sector.placed.def
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --num-columns $(NUM_COLUMNS) --def $< \
	  --chains $(LAYOUT_DIR)/scan_chains.txt --figures $(LAYOUT_DIR)/floorplan.txt

# the check must refuse this case for a macro off the core edge, a port off
# its edge and a chain that changes clock, with exit 1 (2 is unreadable input)
check-floorplan-bad:
	@mkdir -p $(LAYOUT_DIR)
	@$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --num-columns 14 --def tests/cases/floorplan_bad.def \
	  --chains tests/cases/floorplan_bad_chains.txt --figures tests/cases/floorplan_bad.txt \
	  > $(LAYOUT_DIR)/check_floorplan_bad.log; status=$$?; cat $(LAYOUT_DIR)/check_floorplan_bad.log; \
	  test $$status -eq 1 \
	  && grep -q 'g_bank\[3\].* is flush with neither' $(LAYOUT_DIR)/check_floorplan_bad.log \
	  && grep -q 'port trk_valid .* is off the right edge' $(LAYOUT_DIR)/check_floorplan_bad.log \
	  && grep -q 'chain 0 holds flops on' $(LAYOUT_DIR)/check_floorplan_bad.log \
	  && echo "check-floorplan-bad: refused as expected" \
	  || { echo "check-floorplan-bad: the check did not refuse the bad case as expected"; exit 1; }

# a spare flop read by a gate and a flop with its clock tied high must fail, and
# keep both off the chains, while a true spare is left out; with the two loads
# taken off, all three are spares and the case passes
FLOORPLAN_SPARE_BAD := $(LAYOUT_DIR)/check_floorplan_spare_bad
FLOORPLAN_SPARE_ARGS := --routed --num-columns 14 --chains tests/cases/floorplan_bad_chains.txt \
  --figures tests/cases/floorplan_bad.txt

check-floorplan-spare-bad:
	@mkdir -p $(LAYOUT_DIR)
	@$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) $(FLOORPLAN_SPARE_ARGS) --def tests/cases/floorplan_spare_bad.def \
	  > $(FLOORPLAN_SPARE_BAD).log; status=$$?; cat $(FLOORPLAN_SPARE_BAD).log; \
	  test $$status -eq 1 \
	  && grep -q '^1 spare flops with a tied clock left out' $(FLOORPLAN_SPARE_BAD).log \
	  && grep -q '^FAIL spare_g00_SDFHx1_1 has a tied clock and its output is read' $(FLOORPLAN_SPARE_BAD).log \
	  && grep -q '^FAIL event_flag has a tied clock and its output is read' $(FLOORPLAN_SPARE_BAD).log \
	  && grep -q '^FAIL 2 scan flops are on no chain' $(FLOORPLAN_SPARE_BAD).log \
	  && grep -q '^check_floorplan: 3 failures' $(FLOORPLAN_SPARE_BAD).log \
	  || { echo "check-floorplan-spare-bad: the check did not refuse the bad case as expected"; exit 1; }
	@sed -e '/^ *- spare_read /d' -e '/^ *- trk_data\[0\] (/d' tests/cases/floorplan_spare_bad.def \
	  > $(FLOORPLAN_SPARE_BAD)_mended.def
	@$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) $(FLOORPLAN_SPARE_ARGS) --def $(FLOORPLAN_SPARE_BAD)_mended.def \
	  > $(FLOORPLAN_SPARE_BAD)_mended.log; status=$$?; \
	  test $$status -eq 0 && grep -q '^3 spare flops with a tied clock left out' $(FLOORPLAN_SPARE_BAD)_mended.log \
	  || { cat $(FLOORPLAN_SPARE_BAD)_mended.log; \
	  echo "check-floorplan-spare-bad: the mended case does not pass with three spares"; exit 1; }
	@echo "check-floorplan-spare-bad: refused as expected"

# the chain table of check-scan must stop at the same two flops, given as a
# netlist with a flop clocked by a constant, and pass once their loads are gone
SCAN_SPARE_BAD := $(LAYOUT_DIR)/scan_spare_bad
SCAN_SPARE_ARGS := --chains tests/cases/scan_spare_bad_chains.txt

check-scan-spare-bad:
	@mkdir -p $(LAYOUT_DIR)
	@$(PYTHON) scripts/scan_chain_table.py $(SCAN_SPARE_ARGS) --netlist tests/cases/scan_spare_bad.v \
	  --output $(SCAN_SPARE_BAD).svh > $(SCAN_SPARE_BAD).log 2>&1; status=$$?; cat $(SCAN_SPARE_BAD).log; \
	  test $$status -eq 1 \
	  && grep -q '2 scan flops have a tied clock and a read output: event_flag spare_g00_SDFHx1_1$$' $(SCAN_SPARE_BAD).log \
	  || { echo "check-scan-spare-bad: the chain table took a flop with a tied clock that drives logic"; exit 1; }
	@sed -e '/ reader_0 /d' -e 's/, \.QN(trk_valid)//' tests/cases/scan_spare_bad.v > $(SCAN_SPARE_BAD)_mended.v
	@$(PYTHON) scripts/scan_chain_table.py $(SCAN_SPARE_ARGS) --netlist $(SCAN_SPARE_BAD)_mended.v \
	  --output $(SCAN_SPARE_BAD)_mended.svh > $(SCAN_SPARE_BAD)_mended.log 2>&1; status=$$?; \
	  test $$status -eq 0 && grep -q '^3 spare flops with a tied clock left out' $(SCAN_SPARE_BAD)_mended.log \
	  || { cat $(SCAN_SPARE_BAD)_mended.log; \
	  echo "check-scan-spare-bad: the mended case does not pass with three spares"; exit 1; }
	@echo "check-scan-spare-bad: refused as expected"

# spare groups of the routed layout: count by kind, ties, reach of every cell and
# spread of every group; the layout of release 1.2 is named in eco/spare.mk, which
# is read after this file
SPARES_DEF ?= $(SPARE_LAYOUT_DIR)/htf_sector.final.def
SPARES_MAX_REACH ?= 25
SPARES_MAX_SPREAD ?= 12
SPARES_ARGS = $(addprefix --lef ,$(CHECK_LEFS)) --mix eco/spare_mix.txt --max-reach $(SPARES_MAX_REACH) \
  --max-spread $(SPARES_MAX_SPREAD)

check-spares: $$(SPARES_DEF) scripts/check_spares.py eco/spare_mix.txt
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_spares.py $(SPARES_ARGS) --def $(SPARES_DEF) --report $(CHECKS_DIR)/spare_check.txt

# a group taken out but for its ties and inverters leaves two cells beyond the
# reach; a third flop of a group whose output is read and a hold buffer 10 um off
# its group must fail too
SPARES_BAD := $(CHECKS_DIR)/spare_check_bad

check-spares-bad: scripts/check_spares.py eco/spare_mix.txt tests/cases/spares_bad.def
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(SPARES_BAD).txt
	@$(PYTHON) scripts/check_spares.py $(SPARES_ARGS) --def tests/cases/spares_bad.def --report $(SPARES_BAD).txt \
	  > $(SPARES_BAD).log 2>&1; status=$$?; cat $(SPARES_BAD).log; \
	  test $$status -eq 1 \
	  && grep -q '^FAIL u_far_0 at .* from the nearest complete group (g01), over the reach of 25' $(SPARES_BAD).txt \
	  && grep -q '^complete groups  *2$$' $(SPARES_BAD).txt \
	  && grep -q '^FAIL spare_g00_SDFHx1_2 has a tied clock and its output is read' $(SPARES_BAD).txt \
	  && grep -q '^FAIL group g01 spreads .* um wide, over 12' $(SPARES_BAD).txt \
	  && grep -q '^spare check failed: 3 failures' $(SPARES_BAD).txt \
	  && echo "check-spares-bad: refused as expected" \
	  || { echo "check-spares-bad: the check did not refuse the bad case as expected"; exit 1; }

# the output of every flop with a clear or preset in use may reach, through gates, only the D
# of a flop of its own synchronizer; a load that exists only in test mode is marked so
RESET_ENTRY_NETLIST ?= $(LAYOUT_DIR)/htf_sector.final.v
RESET_ENTRY_ARGS = $(addprefix --lib ,$(SYNTH_LIBS)) --physical 'FILLER*' --physical 'TAPCELL*' \
  --functional test_mode=0 --functional scan_en=0

.PHONY: check-reset-entry check-reset-entry-bad

check-reset-entry: $(RESET_ENTRY_NETLIST) scripts/check_reset_entry.py
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/reset_entry.txt
	$(PYTHON) scripts/check_reset_entry.py $(RESET_ENTRY_ARGS) --netlist $(RESET_ENTRY_NETLIST) \
	  --report $(CHECKS_DIR)/reset_entry.txt

# the cleared second stage feeds a flop, a port and, in test mode only, a second flop;
# with the three gates moved to the clocked third stage the case passes
RESET_ENTRY_BAD := $(CHECKS_DIR)/reset_entry_bad

check-reset-entry-bad: scripts/check_reset_entry.py tests/cases/reset_entry_bad.v
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(RESET_ENTRY_BAD).txt $(RESET_ENTRY_BAD)_mended.txt
	@$(PYTHON) scripts/check_reset_entry.py $(RESET_ENTRY_ARGS) --netlist tests/cases/reset_entry_bad.v \
	  --report $(RESET_ENTRY_BAD).txt > $(RESET_ENTRY_BAD).log 2>&1; status=$$?; cat $(RESET_ENTRY_BAD).log; \
	  test $$status -eq 1 \
	  && grep -q '^FAIL u_reset_sync.stage2_n reaches u_data.q/D (flop) through 2 cells$$' $(RESET_ENTRY_BAD).txt \
	  && grep -q '^FAIL u_reset_sync.stage2_n reaches port ready through 2 cells$$' $(RESET_ENTRY_BAD).txt \
	  && grep -q '^FAIL u_reset_sync.stage2_n reaches u_test.q/D (flop) through 2 cells, test mode only$$' \
	    $(RESET_ENTRY_BAD).txt \
	  && grep -q '^reset entry check failed: 3 failing loads of 5 reached from 2 cleared flops$$' $(RESET_ENTRY_BAD).txt \
	  || { echo "check-reset-entry-bad: the check did not refuse the bad case as expected"; exit 1; }
	@sed '/ data_gate \| ready_buf \| test_gate /s/rst_async_n/rst_clocked_n/' tests/cases/reset_entry_bad.v \
	  > $(RESET_ENTRY_BAD)_mended.v
	@$(PYTHON) scripts/check_reset_entry.py $(RESET_ENTRY_ARGS) --netlist $(RESET_ENTRY_BAD)_mended.v \
	  --report $(RESET_ENTRY_BAD)_mended.txt > $(RESET_ENTRY_BAD)_mended.log 2>&1; status=$$?; \
	  test $$status -eq 0 \
	  && grep -q '^reset entry check passed: 0 failing loads of 2 reached from 2 cleared flops$$' \
	    $(RESET_ENTRY_BAD)_mended.txt \
	  || { cat $(RESET_ENTRY_BAD)_mended.log; \
	  echo "check-reset-entry-bad: the mended case does not pass (exit $$status)"; exit 1; }
	@echo "check-reset-entry-bad: refused as expected"

picture: $(LAYOUT_DIR)/placed.png

# the README's picture of the routed layout, with the units in colour and the macros named,
# reduced to a palette to stay small
runs-picture: $(LAYOUT_DIR)/htf_sector.final.def scripts/layout_picture.tcl scripts/picture_palette.py
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(LAYOUT_DIR))/layout_full.png PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 4 -exit scripts/layout_picture.tcl \
	  > $(LAYOUT_DIR)/picture_final.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture_final.log; exit 1; }
	$(PYTHON) scripts/picture_palette.py --input $(LAYOUT_DIR)/layout_full.png \
	  --colors $(LAYOUT_DIR)/layout_full.png.colors --output runs/layout.png --max-bytes 200000

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/htf_sector.placed.def scripts/layout_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads 4 -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@test -s $@

# the share of the period that each arithmetic stage uses, read from a saved database
STAGE_DB ?= 7_detail_place
CLOCK_TREE_BUILT ?= 0
export STAGE_DB CLOCK_TREE_BUILT

stage-report: $(LAYOUT_DIR)/$(STAGE_DB).odb
	$(call run_layout_stage,stage_report,scripts/stage_report.tcl)
	@cat $(LAYOUT_DIR)/stage_report.txt

clean-layout:
	rm -rf $(LAYOUT_DIR)

include tools/checks.mk
include tools/sim.mk
include tools/equiv_steps.mk

# equivalence of the routed netlist with the synthesized one, which equiv
# proves against the rtl; it stands in for the routed proof of the
# equivalence checker, which gives no answer there
EQUIV_ROUTED_NETLIST ?= $(LAYOUT_DIR)/htf_sector.final.v
EQUIV_ROUTED_REFERENCE ?= $(SYNTH_NETLIST)
EQUIV_ROUTED_DIR ?= build/equiv_routed
# a bound on a run that does not end, not a criterion: release 1.4's proof took
# 769 s in CI's rehearsal beside the other branches
EQUIV_ROUTED_WALL_S ?= 3600

# both netlists in functional mode, without the scan outputs and the cells that have no pins
EQUIV_ROUTED_ARGS = --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --tie scan_en=0 --tie test_mode=0 \
  --drop-output scan_out --drop-cells 'FILLER*' --drop-cells 'TAPCELL*' --time-limit $(EQUIV_ROUTED_WALL_S) \
  $(if $(EQUIV_ROUTED_PARTITION),--partition)

# $(1) reference, $(2) netlist, $(3) work folder; exit 0 for a proof, 1 for a difference and 2 for no answer
routed_equiv = $(PYTHON) scripts/register_equiv.py --reference $(1) --netlist $(2) $(EQUIV_ROUTED_ARGS) \
  --work $(3) > $(3).log 2>&1; status=$$?; cat $(3).log

.PHONY: equiv-routed equiv-routed-bad equiv-routed-spare-bad equiv-clone-registers

# the one stage that the equivalence checker gives no answer on, the copies of
# the cloned registers, proved by the same open-tool check; the scan flops have
# no SI connection before stitching, and are tied low, which scan_en at 0 hides
EQUIV_CLONE_DIR := $(EQUIV_STEPS_DIR)/clone_registers_open

equiv-clone-registers: $(EQUIV_STEPS_UNCLONED) $(EQUIV_STEP_NET_clone) scripts/register_equiv.py scripts/tie_open_si.awk
	@rm -rf $(EQUIV_CLONE_DIR) $(EQUIV_CLONE_DIR)_in
	@mkdir -p $(EQUIV_CLONE_DIR)_in
	@awk -f scripts/tie_open_si.awk $(EQUIV_STEPS_UNCLONED) > $(EQUIV_CLONE_DIR)_in/reference.v
	@awk -f scripts/tie_open_si.awk $(EQUIV_STEP_NET_clone) > $(EQUIV_CLONE_DIR)_in/netlist.v
	@$(call routed_equiv,$(EQUIV_CLONE_DIR)_in/reference.v,$(EQUIV_CLONE_DIR)_in/netlist.v,$(EQUIV_CLONE_DIR)); \
	  test $$status -eq 0 && grep -q '^equivalence: PASS' $(EQUIV_CLONE_DIR).log \
	  || { echo "equiv-clone-registers: the cloned registers are not proved (exit $$status)"; exit 1; }

equiv-routed: $(EQUIV_ROUTED_REFERENCE) $(abspath $(EQUIV_ROUTED_NETLIST)) scripts/register_equiv.py
	@rm -rf $(EQUIV_ROUTED_DIR)/proof
	@mkdir -p $(EQUIV_ROUTED_DIR)
	@$(call routed_equiv,$(EQUIV_ROUTED_REFERENCE),$(EQUIV_ROUTED_NETLIST),$(EQUIV_ROUTED_DIR)/proof); \
	  test $$status -eq 0 && grep -q '^equivalence: PASS' $(EQUIV_ROUTED_DIR)/proof.log \
	  || { echo "equiv-routed: $(EQUIV_ROUTED_NETLIST) is not proved equal to $(EQUIV_ROUTED_REFERENCE) (exit $$status)"; \
	  exit 1; }

# the case whose clone loads the wrong input must pass once that input is
# mended, and fail as it stands with exit 1 at the clone (2 is no answer)
EQUIV_BAD_DIR := $(EQUIV_ROUTED_DIR)/bad
EQUIV_BAD_REFERENCE := tests/cases/equiv_bad_synth.v
EQUIV_BAD_NETLIST := tests/cases/equiv_bad_routed.v

equiv-routed-bad: scripts/register_equiv.py $(EQUIV_BAD_REFERENCE) $(EQUIV_BAD_NETLIST)
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)
	@sed '/_clone1 /s/\.D(stub0_data\[0\])/.D(stub0_data[1])/' $(EQUIV_BAD_NETLIST) > $(EQUIV_BAD_DIR)/mended.v
	@! cmp -s $(EQUIV_BAD_NETLIST) $(EQUIV_BAD_DIR)/mended.v \
	  || { echo "equiv-routed-bad: the clone of the bad case could not be mended"; exit 1; }
	@$(call routed_equiv,$(EQUIV_BAD_REFERENCE),$(EQUIV_BAD_DIR)/mended.v,$(EQUIV_BAD_DIR)/mended); \
	  test $$status -eq 0 || { echo "equiv-routed-bad: the mended case is not proved (exit $$status)"; exit 1; }
	@$(call routed_equiv,$(EQUIV_BAD_REFERENCE),$(EQUIV_BAD_NETLIST),$(EQUIV_BAD_DIR)/case); \
	  test $$status -eq 1 \
	  && grep -q 'failed for at least 1 outputs: *u_transform.t2_layer\[1\]\$$_DFF_P__clone1/next_state' \
	    $(EQUIV_BAD_DIR)/case.log \
	  || { echo "equiv-routed-bad: the check did not refuse the clone of the bad case"; exit 1; }
	@echo "equiv-routed-bad: refused as expected"

# the same case proved one part at a time, as release 1.4's check runs, must be
# refused with exit 1 as well; that mode names no output
EQUIV_PARTITION_BAD_DIR := $(EQUIV_ROUTED_DIR)/partition_bad

.PHONY: equiv-routed-partition-bad

equiv-routed-partition-bad: EQUIV_ROUTED_PARTITION = 1
equiv-routed-partition-bad: scripts/register_equiv.py $(EQUIV_BAD_REFERENCE) $(EQUIV_BAD_NETLIST)
	@rm -rf $(EQUIV_PARTITION_BAD_DIR)
	@mkdir -p $(EQUIV_PARTITION_BAD_DIR)
	@$(call routed_equiv,$(EQUIV_BAD_REFERENCE),$(EQUIV_BAD_NETLIST),$(EQUIV_PARTITION_BAD_DIR)/case); \
	  test $$status -eq 1 && grep -q '^Networks are NOT EQUIVALENT' $(EQUIV_PARTITION_BAD_DIR)/case.log \
	  && grep -q '^equivalence: FAIL, the netlists differ' $(EQUIV_PARTITION_BAD_DIR)/case.log \
	  || { echo "equiv-routed-partition-bad: the check did not refuse the clone of the bad case"; exit 1; }
	@echo "equiv-routed-partition-bad: refused as expected"

# a spare register read by a gate and a design register with its clock tied high
# must be refused with exit 1; with the clock mended and the gate taken off, both
# spares are left out and the case is proved
EQUIV_SPARE_DIR := $(EQUIV_ROUTED_DIR)/spare_bad
EQUIV_SPARE_NETLIST := tests/cases/equiv_spare_routed.v

equiv-routed-spare-bad: scripts/register_equiv.py $(EQUIV_BAD_REFERENCE) $(EQUIV_SPARE_NETLIST)
	@rm -rf $(EQUIV_SPARE_DIR)
	@mkdir -p $(EQUIV_SPARE_DIR)
	@$(call routed_equiv,$(EQUIV_BAD_REFERENCE),$(EQUIV_SPARE_NETLIST),$(EQUIV_SPARE_DIR)/case); \
	  test $$status -eq 1 \
	  && grep -q '^equivalence: 1 spare registers with a tied clock and no reader left out' $(EQUIV_SPARE_DIR)/case.log \
	  && grep -q '^equivalence: spare_g00_SDFHx1_1 has a tied clock and its output is read' $(EQUIV_SPARE_DIR)/case.log \
	  && grep -qF 'equivalence: u_transform.t2_valid$$_SDFF_PP0_ has a tied clock and its output is read' \
	    $(EQUIV_SPARE_DIR)/case.log \
	  || { echo "equiv-routed-spare-bad: the check did not refuse the registers with a tied clock"; exit 1; }
	@sed -e 's/\.CLK(tie_high)/.CLK(clknet_0)/' -e '/ reader_0 /d' $(EQUIV_SPARE_NETLIST) > $(EQUIV_SPARE_DIR)/mended.v
	@$(call routed_equiv,$(EQUIV_BAD_REFERENCE),$(EQUIV_SPARE_DIR)/mended.v,$(EQUIV_SPARE_DIR)/mended); \
	  test $$status -eq 0 \
	  && grep -q '^equivalence: 2 spare registers with a tied clock and no reader left out' $(EQUIV_SPARE_DIR)/mended.log \
	  || { echo "equiv-routed-spare-bad: the mended case is not proved with two spares (exit $$status)"; exit 1; }
	@echo "equiv-routed-spare-bad: refused as expected"

# the register file's Liberty view without its power tables, for sign-off, which
# adds the specification's estimate to each instance
MACRO_POWER_LIB := build/macro/fakeregfile_128x64.lib

$(MACRO_POWER_LIB): scripts/macro_power_view.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_power_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

# continuous integration in branches side by side: the testbench, mutants and coverage
# in sign-off, and the flow to GDS followed by the branches that read the layout
# (sign-off's early checks, its layout checks, the own checks, the equivalence proofs
# and the checker's attempt on the whole routed netlist)
CI_SIGNOFF := signoff run signoff/htf_sector.toml
CI_FINAL_DB := $(LAYOUT_DIR)/11_eco.odb
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS := constrained,sdc,exceptions,placement,macros,grid,routing,slack,electrical,clocks
CI_TIMES := build/ci_times.txt

# $(1) step name, $(2) command; the step's output goes to its own log in $(CI_LOGS)
# and then to the output, its wall time to $(CI_TIMES), and the log of a failed
# step is named in $(CI_FAILED). A comma in the command would split the call, so
# it is written $(comma).
comma := ,
empty :=
space := $(empty) $(empty)
CI_LOGS := build/ci_logs
CI_FAILED := build/ci_failed.txt
CI_MEMORY := build/ci_memory.txt
ci_log = $(CI_LOGS)/$(subst $(space),_,$(1)).log
ci_step = mkdir -p $(CI_LOGS); start=$$(date +%s); { $(2); } > $(call ci_log,$(1)) 2>&1; status=$$?; \
  cat $(call ci_log,$(1)); test $$status -eq 0 || echo $(call ci_log,$(1)) >> $(CI_FAILED); \
  echo "ci step $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CI_TIMES); exit $$status

.PHONY: ci ci-built ci-function ci-early ci-layout ci-checks

# the available memory is sampled every 15 s while the branches run; at the end
# come the step times, the least memory seen and the last lines of each failed
# step's log
ci:
	@mkdir -p build && rm -rf $(CI_TIMES) $(CI_FAILED) $(CI_MEMORY) $(CI_LOGS)
	@{ while true; do echo "$$(date +%s) $$(awk '/^MemAvailable:/ {print int($$2 / 1024)}' /proc/meminfo)"; \
	  sleep 15; done > $(CI_MEMORY) & sampler=$$!; }; start=$$(date +%s); \
	$(MAKE) -j 8 --output-sync=target ci-function ci-early ci-layout ci-checks ci-equiv ci-eco ci-spare ci-layer ci-reset ci-axi-reset; \
	  status=$$?; kill $$sampler; \
	  echo "ci step all: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CI_TIMES); \
	  echo "ci: step times"; cat $(CI_TIMES); \
	  echo "ci: least memory available $$(sort -n -k 2 $(CI_MEMORY) | head -n 1 | cut -d ' ' -f 2) MB of $$(awk '/^MemTotal:/ {print int($$2 / 1024)}' /proc/meminfo) MB"; \
	  if test $$status -ne 0; then \
	    for log in $$(cat $(CI_FAILED) 2>/dev/null); do echo "ci: failed step, last lines of $$log"; tail -n 40 $$log; done; \
	    echo "ci: steps that failed:"; grep -v ', exit 0$$' $(CI_TIMES); exit $$status; fi
	@echo "ci: all steps passed"

ci-built: $(MACRO_POWER_LIB)
	@$(call ci_step,synthesis and layout,$(MAKE) -j 1 $(LAYOUT_DIR)/htf_sector.final.gds views)

# the testbench of the release in hand, which runs on its patched copy
ci-function: $(MACRO_POWER_LIB)
	@$(call ci_step,function,$(MAKE) axi-reset-src && $(AXI_RESET_SIGNOFF) --only $(CI_FUNCTION_CHECKS) -j 4 --out build/signoff_function)

ci-early: ci-built
	@$(call ci_step,early sign-off,$(CI_SIGNOFF) --early $(LAYOUT_DIR)/htf_sector.placed.def --out build/signoff_early)

ci-layout: ci-built
	@$(call ci_step,layout sign-off,$(CI_SIGNOFF) --only $(CI_LAYOUT_CHECKS) -j 4 --out build/signoff_layout)

ci-checks: ci-built
	@$(call ci_step,own checks,$(MAKE) -j 1 own-checks)

# the project's own checks on the routed layout, each with its refused bad case
.PHONY: own-checks power-sources signoff

own-checks:
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-spare-bad
	$(MAKE) check-clock CLOCK_DB=$(CI_FINAL_DB) CLOCK_SPEF=$(VIEWS_DIR)/htf_sector_ss.spef check-clock-bad \
	  check-clock-spare-bad
	$(MAKE) check-cells CELLS_DEF=$(LAYOUT_DIR)/htf_sector.final.def check-cells-bad
	$(MAKE) check-clones CLONES_DB=$(CI_FINAL_DB) check-clones-bad
	$(MAKE) stage-report-bad
	$(MAKE) compare-views compare-views-bad
	$(MAKE) check-scan SCAN_NETLIST=$(LAYOUT_DIR)/htf_sector.final.v check-scan-bad check-scan-spare-bad
	$(MAKE) check-spares-bad
	$(MAKE) stage-report STAGE_DB=11_eco CLOCK_TREE_BUILT=1
	$(MAKE) latency xprop sim-selftest

# the equivalence checker proves the synthesized netlist against the rtl and
# every layout stage against the one before, the clone stage with its copies
# paired to their sources; the open tools prove the routed netlist against the
# synthesized one as a second check
.PHONY: ci-equiv equiv-routed-whole

ci-equiv: ci-built
	@$(call ci_step,equivalence of synthesis,$(MAKE) equiv)
	@$(call ci_step,equivalence by layout stage,$(MAKE) equiv-steps)
	@$(call ci_step,register copies by open tools,$(MAKE) equiv-clone-registers)
	@$(call ci_step,equivalence by stage bad cases,$(MAKE) equiv-steps-bad equiv-clone-hinted-bad)
	@$(call ci_step,routed against synthesized by open tools,$(MAKE) equiv-routed equiv-routed-bad equiv-routed-spare-bad)

# the whole routed netlist against the rtl in one run, which gives no answer
# (exit 2); outside CI, since the steps above make that proof
equiv-routed-whole:
	$(MAKE) equiv EQUIV_SCAN=1 EQUIV_MODE=settled EQUIV_NETLIST=$(LAYOUT_DIR)/htf_sector.final.v \
	  EQUIV_DIR=build/synth/equiv_final EQUIV_WALL_S=1200

# feed points of the IR-drop analysis, generated from the final layout
power-sources: $(LAYOUT_DIR)/htf_sector.final.def scripts/power_sources.tcl flow/settings.tcl
	DEF_FILE=$< SOURCES_FILE=signoff/htf_sector.sources.toml PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash scripts/power_sources.tcl > build/power_sources.log 2>&1 \
	  || { tail -20 build/power_sources.log; exit 1; }

# a clean rebuild of the six releases to GDS, then the whole sign-off and the
# own checks of each, two side by side; outside CI. Three sign-offs at once ran
# out of memory on a machine of 47 GB. With SIGNOFF_RELEASES="1.2 1.3" only
# those two are signed off, and releases 1.0 and 1.1 are shown unchanged: their
# routed DEF and GDS equal the digests of the release run of release 1.2, and
# their own checks run beside the two sign-offs.
# (SIGNOFF_ARGS=--record writes the runs into runs/signoff.csv)
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_RELEASES ?= 1.0 1.1 1.2 1.3 1.4 1.5
SIGNOFF_UNCHANGED := $(filter-out $(SIGNOFF_RELEASES),1.0 1.1)
SIGNOFF_JOB_COUNT := $(if $(SIGNOFF_UNCHANGED),3,2)

signoff:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(VIEWS_DIR) $(CHECKS_DIR) $(ECO_DIR) $(SPARE_DIR) $(LAYER_DIR) $(RESET_DIR) \
	  $(AXI_RESET_DIR) $(SIGNOFF_LOGS)
	$(MAKE) layout views
	$(MAKE) eco eco-route-check
	$(MAKE) spare spare-route-check
	$(MAKE) layer layer-route-check
	$(MAKE) reset reset-route-check
	$(MAKE) axi-reset axi-reset-route-check
	$(MAKE) power-sources $(MACRO_POWER_LIB)
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j $(SIGNOFF_JOB_COUNT) $(addprefix signoff-,$(SIGNOFF_RELEASES)) $(if $(SIGNOFF_UNCHANGED),unchanged-releases); \
	  status=$$?; tail -n 3 $(SIGNOFF_LOGS)/*.log; exit $$status

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 unchanged-releases check-unchanged check-unchanged-bad

signoff-1.0:
	$(CI_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/htf_sector > $(SIGNOFF_LOGS)/1.0.log 2>&1; \
	  status=$$?; $(MAKE) own-checks >> $(SIGNOFF_LOGS)/1.0.log 2>&1 || status=1; exit $$status

signoff-1.1:
	$(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/htf_sector_eco1 > $(SIGNOFF_LOGS)/1.1.log 2>&1; \
	  status=$$?; $(MAKE) eco-own-checks eco-equiv >> $(SIGNOFF_LOGS)/1.1.log 2>&1 || status=1; exit $$status

signoff-1.2:
	$(SPARE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/htf_sector_eco2 > $(SIGNOFF_LOGS)/1.2.log 2>&1; \
	  status=$$?; $(MAKE) spare-own-checks spare-equiv >> $(SIGNOFF_LOGS)/1.2.log 2>&1 || status=1; exit $$status

# releases left out of the sign-off: the digests first, then their own checks
unchanged-releases:
	status=0; $(MAKE) check-unchanged check-unchanged-bad > $(SIGNOFF_LOGS)/unchanged.log 2>&1 || status=1; \
	  $(if $(filter 1.0,$(SIGNOFF_UNCHANGED)),$(MAKE) own-checks >> $(SIGNOFF_LOGS)/unchanged.log 2>&1 || status=1;) \
	  $(if $(filter 1.1,$(SIGNOFF_UNCHANGED)),$(MAKE) eco-own-checks eco-equiv >> $(SIGNOFF_LOGS)/unchanged.log 2>&1 || status=1;) \
	  exit $$status

# routed DEF and GDS of releases 1.0 and 1.1 against the digests of release
# 1.2's release run; the bad case holds release 1.2's layout against release
# 1.1's digests and must be refused. The change folders are named in the
# includes at the end, so their prerequisites expand late.
UNCHANGED_DIGESTS := runs/release_1_2_digests.txt
UNCHANGED_LOG := build/unchanged

check-unchanged: $(LAYOUT_DIR)/htf_sector.final.gds $$(ECO_LAYOUT_DIR)/htf_sector.final.gds scripts/layout_digest.py
	@mkdir -p $(UNCHANGED_LOG)
	$(PYTHON) scripts/layout_digest.py --against $(UNCHANGED_DIGESTS) \
	  --release 1.0 $(LAYOUT_DIR)/htf_sector.final.def $(LAYOUT_DIR)/htf_sector.final.gds \
	  --release 1.1 $(ECO_LAYOUT_DIR)/htf_sector.final.def $(ECO_LAYOUT_DIR)/htf_sector.final.gds

check-unchanged-bad: $$(SPARE_LAYOUT_DIR)/htf_sector.final.gds scripts/layout_digest.py
	@mkdir -p $(UNCHANGED_LOG)
	@$(PYTHON) scripts/layout_digest.py --against $(UNCHANGED_DIGESTS) \
	  --release 1.1 $(SPARE_LAYOUT_DIR)/htf_sector.final.def $(SPARE_LAYOUT_DIR)/htf_sector.final.gds \
	  > $(UNCHANGED_LOG)/bad.log 2>&1; status=$$?; cat $(UNCHANGED_LOG)/bad.log; \
	  test $$status -eq 1 && grep -q '^FAIL 1.1: the rebuilt def differs' $(UNCHANGED_LOG)/bad.log \
	  && grep -q '^FAIL 1.1: the rebuilt gds differs' $(UNCHANGED_LOG)/bad.log \
	  && echo "check-unchanged-bad: refused as expected" \
	  || { echo "check-unchanged-bad: release 1.2's layout was not refused against release 1.1's digests"; exit 1; }
include eco/eco.mk
include eco/spare.mk
include eco/eco3.mk
include eco/eco4.mk
include eco/eco5.mk
