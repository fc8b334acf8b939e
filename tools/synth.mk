# the rtl default of NUM_COLUMNS, so that the netlist matches what sign-off simulates
ifndef NUM_COLUMNS
NUM_COLUMNS := $(shell sed -n 's/^ *parameter int NUM_COLUMNS = \([0-9]*\).*/\1/p' rtl/htf_sector.sv)
endif
ifeq ($(strip $(NUM_COLUMNS)),)
$(error NUM_COLUMNS is neither given nor found in rtl/htf_sector.sv)
endif
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

DESIGN_TOP := htf_sector
RTL_FILES ?= rtl/htf_pkg.sv $(filter-out rtl/htf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/htf_sector.func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/htf_sector.synth.v

# slow corner libraries, lvt first; the register file comes last because the first file sets the units
SYNTH_VTS ?= LVT RVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
  $(LIB_DIR)/fakeregfile_128x64.lib

.PHONY: synth synth-report equiv FORCE

synth: $(SYNTH_NETLIST)

# the netlist is rebuilt when NUM_COLUMNS changes
$(SYNTH_DIR)/num_columns: FORCE
	@mkdir -p $(@D)
	@echo $(NUM_COLUMNS) | cmp -s - $@ || echo $(NUM_COLUMNS) > $@

# the netlist is rebuilt when the content of its inputs changes, not their dates
SYNTH_INPUTS := tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(SYNTH_DIR)/num_columns

$(SYNTH_DIR)/synth.inputs: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(SYNTH_INPUTS) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) NUM_COLUMNS=$(NUM_COLUMNS) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# cells as sign-off counts them, and the timing of the estimate and of the ideal-clock report
synth-report: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/htf_sector.synth.counts.txt
	@grep -h 'FLOW-040\|FLOW-042\|FLOW-046' $(SYNTH_DIR)/synth.log
	@head -40 $(SYNTH_DIR)/htf_sector.synth.ends.txt

# equivalence of a netlist with the rtl, run in the real folder with the inputs one level below
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_THREADS ?= $(SYNTH_THREADS)
EQUIV_WALL_S ?= 3600
EQUIV_MODE ?= replace

# a netlist with scan chains is compared in functional mode, without its scan outputs
EQUIV_SCAN ?= 0
ifeq ($(EQUIV_SCAN),1)
EQUIV_REF_ARGS := --remove-port scan_out
EQUIV_CONSTANTS := constants: {scan_en: 0, test_mode: 0}
EQUIV_COPY := sed -e '/^module/,/);/{/^ *scan_out,$$/d}' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/'
else
EQUIV_COPY := cat
endif

comma := ,
space := $(empty) $(empty)

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_COLUMNS=$(NUM_COLUMNS) $(EQUIV_REF_ARGS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -30 $(EQUIV_DIR)/ref.log; exit 1; }
	$(EQUIV_COPY) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@if [ $(EQUIV_SCAN) = 1 ] && grep -q 'output .*scan_out' $(EQUIV_DIR)/in/net.v; then \
	  echo "equiv: scan_out could not be taken off $(EQUIV_NETLIST)"; exit 1; fi
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: $(EQUIV_MODE)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, axi_clk]"; \
	  echo "control_rule: off"; \
	  echo "$(EQUIV_CONSTANTS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; exit $$status
