# simulation, run from the repository root

SIM_DIR ?= build/bench
SIM_JOBS ?= 3
SIM_PERIOD_NS ?= 0.709

SIM_RTL := rtl/htf_pkg.sv $(filter-out rtl/htf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) model/htf_model_pkg.sv
SIM_RUNS := workload readout config counters saturation events core_reset axi_reset reset_both random

VERILATOR ?= verilator
POPPY ?= poppy
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_JOBS) --build-jobs $(SIM_JOBS)
POPPY_FLAGS := --timescale 1ns/1ps --threads $(SIM_JOBS) --build-threads $(SIM_JOBS) --cache $(SIM_DIR)/poppy/cache

# a log passes when its last line, after the simulator's own closing report, is the pass line
sim_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx '$(2)' && ! grep -q -e 'BENCH FAIL' -e 'TEST FAIL' -e '^%Error' -e '^ERROR' $(1)
sim_tool = command -v $(1) > /dev/null || { echo "$(1) not found"; exit 1; }

.PHONY: bench bench-four-state latency xprop link-bench sim-selftest

$(SIM_DIR)/verilator/obj/Vhtf_tb: $(SIM_SOURCES) tb/htf_tb.sv
	@$(call sim_tool,$(VERILATOR))
	mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module htf_tb -Mdir $(SIM_DIR)/verilator/obj $^ > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/verilator/build.log; exit 1; }

bench: $(SIM_DIR)/verilator/obj/Vhtf_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $< +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call sim_passed,$$log,BENCH PASS); then echo "pass  $$run  $$ms ms"; \
	  else echo "FAIL  $$run  $$ms ms  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

bench-four-state: $(SIM_SOURCES) tb/htf_tb.sv
	@$(call sim_tool,$(POPPY))
	@mkdir -p $(SIM_DIR)/poppy
	@printf '%s\n' $^ > $(SIM_DIR)/poppy/bench.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 600 $(POPPY) sim -f $(SIM_DIR)/poppy/bench.f --top htf_tb $(POPPY_FLAGS) +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && $(call sim_passed,$$log,BENCH PASS); then echo "pass  $$run  $$ms ms"; \
	  else echo "FAIL  $$run  $$ms ms  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

$(SIM_DIR)/latency/obj/Vhtf_latency_tb: $(SIM_SOURCES) tb/htf_latency_tb.sv
	@$(call sim_tool,$(VERILATOR))
	mkdir -p $(SIM_DIR)/latency
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module htf_latency_tb -Mdir $(SIM_DIR)/latency/obj $^ > $(SIM_DIR)/latency/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/latency/build.log; exit 1; }

latency: $(SIM_DIR)/latency/obj/Vhtf_latency_tb
	@timeout 60 $< +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/latency/run.log 2>&1; \
	grep FIGURE $(SIM_DIR)/latency/run.log; \
	$(call sim_passed,$(SIM_DIR)/latency/run.log,TEST PASS) || { cat $(SIM_DIR)/latency/run.log; exit 1; }

xprop: $(SIM_SOURCES) tb/htf_xprop_tb.sv
	@$(call sim_tool,$(POPPY))
	@mkdir -p $(SIM_DIR)/xprop
	@printf '%s\n' $^ > $(SIM_DIR)/xprop/xprop.f
	@timeout 300 $(POPPY) sim -f $(SIM_DIR)/xprop/xprop.f --top htf_xprop_tb $(POPPY_FLAGS) > $(SIM_DIR)/xprop/run.log 2>&1 \
	  && $(call sim_passed,$(SIM_DIR)/xprop/run.log,TEST PASS) \
	  && tail -2 $(SIM_DIR)/xprop/run.log || { tail -5 $(SIM_DIR)/xprop/run.log; exit 1; }

# the bench with probes bound into the link units, from the root's tests folder
LINK_BENCH ?= tests/htf_link_tb.sv

$(SIM_DIR)/link/obj/Vhtf_link_tb: $(SIM_SOURCES) $(LINK_BENCH)
	@$(call sim_tool,$(VERILATOR))
	mkdir -p $(SIM_DIR)/link
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module htf_link_tb -Mdir $(SIM_DIR)/link/obj $^ > $(SIM_DIR)/link/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/link/build.log; exit 1; }

link-bench: $(SIM_DIR)/link/obj/Vhtf_link_tb
	@failed=0; \
	for seed in 1 2; do \
	  log=$(SIM_DIR)/link/seed$$seed.log; \
	  timeout 60 $< +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if $(call sim_passed,$$log,BENCH PASS); then echo "pass  link bench, seed $$seed"; \
	  else grep -m 3 -e '^ERROR' -e 'BENCH FAIL' $$log; echo "FAIL  link bench, seed $$seed ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# each check must fail on a bad input: an unknown run, a latency limit below the design's, no reset
sim-selftest: $(SIM_DIR)/verilator/obj/Vhtf_tb $(SIM_DIR)/latency/obj/Vhtf_latency_tb
	@$(call sim_tool,$(POPPY))
	@timeout 60 $(SIM_DIR)/verilator/obj/Vhtf_tb +test=no_such_run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/verilator/selftest.log 2>&1; \
	if $(call sim_passed,$(SIM_DIR)/verilator/selftest.log,BENCH PASS); then echo "bench passed an unknown run"; exit 1; fi
	@timeout 60 $(SIM_DIR)/latency/obj/Vhtf_latency_tb +max_latency=9 +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/latency/selftest.log 2>&1; \
	if $(call sim_passed,$(SIM_DIR)/latency/selftest.log,TEST PASS); then echo "latency test passed a limit of 9"; exit 1; fi
	@mkdir -p $(SIM_DIR)/xprop
	@printf '%s\n' $(SIM_SOURCES) tb/htf_xprop_tb.sv > $(SIM_DIR)/xprop/xprop.f
	@if timeout 300 $(POPPY) sim -f $(SIM_DIR)/xprop/xprop.f --top htf_xprop_tb $(POPPY_FLAGS) +skip_reset > $(SIM_DIR)/xprop/selftest.log 2>&1; then \
	  echo "x-propagation test passed without a reset"; exit 1; fi
	@echo "every check failed on its bad input"
