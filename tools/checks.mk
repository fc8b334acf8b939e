# layout checks
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_LEFS_ALL := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)

.PHONY: check-scan check-scan-bad check-clock check-clock-bad check-clock-spare-bad check-cells check-cells-bad \
  check-clones check-clones-bad stage-report-bad

# netlist of the placed design, for the scan check until a routed one is given
$(CHECKS_DIR)/htf_sector.placed.v: $(LAYOUT_DIR)/7_detail_place.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(CHECKS_DIR)/write_netlist.tcl
	laypnr -threads $(CHECK_THREADS) -exit $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/write_netlist.log; exit 1; }

# scan shift

SCAN_NETLIST ?= $(CHECKS_DIR)/htf_sector.placed.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_RUN := $(CHECKS_DIR)/scan
SCAN_MODELS := $(CHECKS_DIR)/cell_models
SCAN_TB := $(abspath tb/htf_scan_tb.sv)
SCAN_SIM_MODELS := $(abspath $(sort $(wildcard sim/*.v)))
SCAN_KIT_DIR := $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_MODELS := $(addprefix $(SCAN_KIT_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(SCAN_KIT_DIR)/empty.v

# run-time copies of the kit's models for every threshold, without the cells that
# sim/ models. Verilator lets a flop's UDP see a neighbour's new state on the same
# edge, so its copies give every sequential output 10 ps of delay.
$(SCAN_MODELS)/done: $(SCAN_KIT_MODELS) $(SCAN_SIM_MODELS) tools/checks.mk
	rm -rf $(SCAN_MODELS)
	mkdir -p $(SCAN_MODELS)/four_state $(SCAN_MODELS)/two_state
	for vt in R L SL; do for model in $(SCAN_KIT_MODELS); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_MODELS)/four_state/$${vt}_$$(basename $$model) || exit 1; \
	done; done
	for cell in $$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SCAN_SIM_MODELS)); do \
	  sed -i "/^module $$cell /,/^endmodule/d" $(SCAN_MODELS)/four_state/*.v || exit 1; \
	done
	for model in $(SCAN_MODELS)/four_state/*.v; do \
	  sed 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tassign #(0.01) \1 = \2;/' $$model \
	    > $(SCAN_MODELS)/two_state/$$(basename $$model) || exit 1; \
	done
	grep -q 'assign #(0.01) QN = int_fwire_IQN' $(SCAN_MODELS)/two_state/R_asap7sc7p5t_SEQ_RVT_TT_220101.v
	! grep -q '^.buf (QN\?, int_fwire_IQN\?);' $(SCAN_MODELS)/two_state/*.v
	touch $@

# $(1) run folder with the chain table, $(2) netlist; exit 0 for a clean shift,
# 1 for a failed one and 2 where the testbench does not build
scan_poppy = (cd $(1) && poppy sim -nospecify --threads $(CHECK_THREADS) -I. $(abspath $(SCAN_MODELS))/four_state/*.v \
  $(SCAN_SIM_MODELS) $(abspath $(2)) $(SCAN_TB) --top htf_scan_tb > poppy.log 2>&1; status=$$?; cat poppy.log; \
  grep -q 'SCAN SHIFT [PF]' poppy.log || exit 2; test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' poppy.log)

# Verilator compiles the model without optimization, which takes a quarter of the
# build time of its default at the cost of a run of half a minute
scan_verilator = (cd $(1) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique -j $(CHECK_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module htf_scan_tb -I. -Mdir verilator $(abspath $(SCAN_MODELS))/two_state/*.v $(SCAN_SIM_MODELS) \
  $(abspath $(2)) $(SCAN_TB) > verilator_build.log 2>&1 || { tail -20 verilator_build.log; exit 2; }; \
  ./verilator/Vhtf_scan_tb +verilator+rand+reset+2 > verilator.log 2>&1; status=$$?; cat verilator.log; \
  grep -q 'SCAN SHIFT [PF]' verilator.log || exit 2; test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' verilator.log)

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_MODELS)/done scripts/scan_chain_table.py $(SCAN_TB)
	@rm -rf $(SCAN_RUN)
	@mkdir -p $(SCAN_RUN)
	$(PYTHON) scripts/scan_chain_table.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --output $(SCAN_RUN)/scan_chain_table.svh
	@echo "scan shift in the four-state simulator"
	@$(call scan_poppy,$(SCAN_RUN),$(SCAN_NETLIST))
	@echo "scan shift in Verilator"
	@$(call scan_verilator,$(SCAN_RUN),$(SCAN_NETLIST))
	@echo "check-scan: every chain of $(SCAN_NETLIST) shifts in both simulators"

# two links of chain 2 swapped against the record stop the table; with the true
# record, chains 5 and 9 must fail the shift in both simulators and chain 12,
# which passes an inverter, must shift
SCAN_BAD_RUN := $(CHECKS_DIR)/scan_bad

check-scan-bad: $(SCAN_MODELS)/done scripts/scan_chain_table.py $(SCAN_TB)
	@rm -rf $(SCAN_BAD_RUN)
	@mkdir -p $(SCAN_BAD_RUN)
	@$(PYTHON) scripts/scan_chain_table.py --chains tests/cases/scan_bad_swapped.txt --netlist tests/cases/scan_bad.v \
	  --output $(SCAN_BAD_RUN)/swapped.svh > $(SCAN_BAD_RUN)/swapped.log 2>&1; status=$$?; \
	  cat $(SCAN_BAD_RUN)/swapped.log; test $$status -eq 1 \
	  && grep -q 'chain 2: c2_f0 reaches c2_f1, where the record has c2_f2' $(SCAN_BAD_RUN)/swapped.log \
	  || { echo "check-scan-bad: the chain table took two swapped links"; exit 1; }
	@$(PYTHON) scripts/scan_chain_table.py --chains tests/cases/scan_bad_chains.txt --netlist tests/cases/scan_bad.v \
	  --output $(SCAN_BAD_RUN)/scan_chain_table.svh
	@for simulator in poppy verilator; do \
	  if [ $$simulator = poppy ]; then $(call scan_poppy,$(SCAN_BAD_RUN),tests/cases/scan_bad.v); \
	  else $(call scan_verilator,$(SCAN_BAD_RUN),tests/cases/scan_bad.v); fi; status=$$?; \
	  test $$status -eq 1 \
	    && grep -q '^chain  5: .*: FAIL' $(SCAN_BAD_RUN)/$$simulator.log \
	    && grep -q '^chain  9: .*: FAIL' $(SCAN_BAD_RUN)/$$simulator.log \
	    && grep -q '^chain 12: .*: pass' $(SCAN_BAD_RUN)/$$simulator.log \
	    && grep -q 'SCAN SHIFT FAIL: 2 of 16 chains' $(SCAN_BAD_RUN)/$$simulator.log \
	    || { echo "check-scan-bad: $$simulator did not fail the bad chains as expected"; exit 1; }; \
	done
	@echo "check-scan-bad: refused as expected"

# clock tree

CLOCK_DB ?= $(LAYOUT_DIR)/8_clock_tree.odb
CLOCK_SPEF ?=
CLOCK_SDC ?= $(FUNC_SDC)

# $(1) database or DEF, $(2) constraints, $(3) parasitics or nothing, $(4) log
clock_check = CLOCK_DB=$(abspath $(1)) SDC_FILE=$(abspath $(2)) CLOCK_SPEF=$(if $(3),$(abspath $(3))) \
  THREADS=$(CHECK_THREADS) laypnr -threads $(CHECK_THREADS) -exit scripts/check_clock_tree.tcl > $(4) 2>&1; status=$$?; \
  sed -n '/^clock tree /,$$p' $(4) | grep -v '^\[INFO'

check-clock: $(CLOCK_DB) $(CLOCK_SPEF) scripts/check_clock_tree.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(call clock_check,$(CLOCK_DB),$(CLOCK_SDC),$(CLOCK_SPEF),$(CHECKS_DIR)/check_clock.log); \
	  test $$status -eq 0 && grep -q '^clock tree check passed' $(CHECKS_DIR)/check_clock.log \
	  || { grep -q '^clock tree ' $(CHECKS_DIR)/check_clock.log || tail -5 $(CHECKS_DIR)/check_clock.log; exit 1; }

# a tree-less clk with one deep branch, an axi_clk that reaches no register and
# a flop with a floating clock pin
check-clock-bad: scripts/check_clock_tree.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(call clock_check,tests/cases/clock_bad.def,tests/cases/clock_bad.sdc,,$(CHECKS_DIR)/check_clock_bad.log); \
	  test $$status -eq 1 \
	  && grep -q '^  clk: earliest arrival under' $(CHECKS_DIR)/check_clock_bad.log \
	  && grep -q '^  clk: skew over' $(CHECKS_DIR)/check_clock_bad.log \
	  && grep -q '^  axi_clk reaches no flop' $(CHECKS_DIR)/check_clock_bad.log \
	  && grep -q '^  1 register clock pins are reached by neither clock' $(CHECKS_DIR)/check_clock_bad.log \
	  && echo "check-clock-bad: refused as expected" \
	  || { echo "check-clock-bad: the check did not refuse the bad case as expected"; exit 1; }

# a spare flop read by a gate and a design flop with its clock tied high, beside
# a true spare; with the two loads taken off, all three are spares and the check passes
CLOCK_SPARE_BAD := $(CHECKS_DIR)/check_clock_spare_bad

check-clock-spare-bad: scripts/check_clock_tree.tcl tests/cases/clock_spare_bad.def tests/cases/clock_spare_bad.sdc
	@mkdir -p $(CHECKS_DIR)
	@$(call clock_check,tests/cases/clock_spare_bad.def,tests/cases/clock_spare_bad.sdc,,$(CLOCK_SPARE_BAD).log); \
	  test $$status -eq 1 \
	  && grep -q '^  1 spare flops with a tied clock left out' $(CLOCK_SPARE_BAD).log \
	  && grep -q '^  spare_g00_SDFHx1_1 has a tied clock and its output is read' $(CLOCK_SPARE_BAD).log \
	  && grep -q '^  event_flag has a tied clock and its output is read' $(CLOCK_SPARE_BAD).log \
	  && ! grep -q 'spare_g00_SDFHx1_0\|reached by neither clock\|^  [a-z_]*clk: ' $(CLOCK_SPARE_BAD).log \
	  || { echo "check-clock-spare-bad: the check did not refuse the bad case as expected"; exit 1; }
	@sed -e '/^- spare_read (/d' -e '/^- trk_valid (/d' tests/cases/clock_spare_bad.def > $(CLOCK_SPARE_BAD)_mended.def
	@$(call clock_check,$(CLOCK_SPARE_BAD)_mended.def,tests/cases/clock_spare_bad.sdc,,$(CLOCK_SPARE_BAD)_mended.log); \
	  test $$status -eq 0 && grep -q '^  3 spare flops with a tied clock left out' $(CLOCK_SPARE_BAD)_mended.log \
	  || { echo "check-clock-spare-bad: the mended case does not pass with three spares"; exit 1; }
	@echo "check-clock-spare-bad: refused as expected"

# cells

CELLS_DEF ?= $(LAYOUT_DIR)/htf_sector.placed.def
CELLS_MAX_UTILIZATION ?= 0.70
CELLS_MAX_SLVT ?= 0.35
CELLS_ARGS = $(addprefix --lef ,$(CHECK_LEFS_ALL)) --max-utilization $(CELLS_MAX_UTILIZATION) --max-slvt $(CELLS_MAX_SLVT)

check-cells: $(CELLS_DEF) scripts/check_cells.py
	$(PYTHON) scripts/check_cells.py $(CELLS_ARGS) --def $(CELLS_DEF)

check-cells-bad: scripts/check_cells.py
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_cells.py $(CELLS_ARGS) --def tests/cases/cells_bad.def \
	  > $(CHECKS_DIR)/check_cells_bad.log 2>&1; status=$$?; cat $(CHECKS_DIR)/check_cells_bad.log; \
	  test $$status -eq 1 \
	  && grep -q 'utilization .* is over' $(CHECKS_DIR)/check_cells_bad.log \
	  && grep -q 'SLVT share .* is over' $(CHECKS_DIR)/check_cells_bad.log \
	  && echo "check-cells-bad: refused as expected" \
	  || { echo "check-cells-bad: the check did not refuse the bad case as expected"; exit 1; }

# clones

CLONES_DB ?= $(LAYOUT_DIR)/7_detail_place.odb
CLONE_RECORD ?= $(LAYOUT_DIR)/clone_record.txt

# $(1) database or DEF, $(2) clone record, $(3) log
clone_check = CLONES_DB=$(abspath $(1)) CLONE_RECORD=$(abspath $(2)) THREADS=$(CHECK_THREADS) \
  laypnr -threads $(CHECK_THREADS) -exit scripts/check_clones.tcl > $(3) 2>&1; status=$$?; sed -n '/^clones of /,$$p' $(3)

check-clones: $(CLONES_DB) $(CLONE_RECORD) scripts/check_clones.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(call clone_check,$(CLONES_DB),$(CLONE_RECORD),$(CHECKS_DIR)/check_clones.log) > $(CHECKS_DIR)/clone_check.txt; \
	  grep -v ' pass$$' $(CHECKS_DIR)/clone_check.txt; \
	  echo "full table in $(CHECKS_DIR)/clone_check.txt"; \
	  test $$status -eq 0 && grep -q '^clone check passed' $(CHECKS_DIR)/check_clones.log \
	  || { grep -q '^clones of ' $(CHECKS_DIR)/check_clones.log || tail -5 $(CHECKS_DIR)/check_clones.log; exit 1; }

# a register over the limit, a clone that the record lacks and a recorded clone that is gone
check-clones-bad: scripts/check_clones.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(call clone_check,tests/cases/clone_bad.def,tests/cases/clone_bad_record.txt,$(CHECKS_DIR)/check_clones_bad.log); \
	  test $$status -eq 1 \
	  && grep -qF 'u_event_ctl.sync_count[0]$$_DFF_P_ drives 30 sinks' $(CHECKS_DIR)/check_clones_bad.log \
	  && grep -qF 't2_phi[3]$$_DFF_P__clone1 is missing from the clone record' $(CHECKS_DIR)/check_clones_bad.log \
	  && grep -qF 't2_step[0]$$_DFF_P__clone1 of the clone record is not in the database' $(CHECKS_DIR)/check_clones_bad.log \
	  && echo "check-clones-bad: refused as expected" \
	  || { echo "check-clones-bad: the check did not refuse the bad case as expected"; exit 1; }

# stage report: a stage below the limit, stages without a timed path and a column without registers
STAGE_BAD_DIR := $(CHECKS_DIR)/stage_bad

stage-report-bad: scripts/stage_report.tcl tests/cases/stage_bad.def tests/cases/stage_bad.sdc
	@mkdir -p $(STAGE_BAD_DIR)
	@STAGE_DB=$(abspath tests/cases/stage_bad.def) SDC_FILE=$(abspath tests/cases/stage_bad.sdc) \
	  STAGE_REPORT_DIR=$(abspath $(STAGE_BAD_DIR)) CLOCK_TREE_BUILT=0 THREADS=$(CHECK_THREADS) \
	  laypnr -threads $(CHECK_THREADS) -exit scripts/stage_report.tcl > $(STAGE_BAD_DIR)/run.log 2>&1; status=$$?; \
	  test $$status -ne 0 \
	  && grep -qF 'FAIL t1_, link 0: 22.4% of the period' $(STAGE_BAD_DIR)/stage_report.txt \
	  && grep -qF 'FAIL t2_, link 0: no timed path' $(STAGE_BAD_DIR)/stage_report.txt \
	  && grep -qF 'FAIL c1_, column 0: no timed path' $(STAGE_BAD_DIR)/stage_report.txt \
	  && grep -qF 'FAIL c1_, column 1: no registers' $(STAGE_BAD_DIR)/stage_report.txt \
	  && echo "stage-report-bad: refused as expected" \
	  || { tail -5 $(STAGE_BAD_DIR)/run.log; echo "stage-report-bad: the report did not refuse the bad case as expected"; exit 1; }
