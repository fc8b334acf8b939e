# equivalence of the layout flow's netlists, proved stage by stage with eqcheck;
# the Makefile includes this after the layout stages and synth.mk
EQUIV_STEPS_DIR ?= build/equiv_steps
EQUIV_STEPS_NETLISTS := $(EQUIV_STEPS_DIR)/netlists
EQUIV_STEPS_THREADS ?= 4
EQUIV_STEPS_WALL_S ?= 600

# the databases and the synthesized netlist are named by paths that no rule of
# the flow matches, so these targets read what the build holds and never rebuild it
EQUIV_STEPS_LAYOUT := $(patsubst $(CURDIR)/%,%,$(LAYOUT_DIR))
EQUIV_STEPS_SYNTH := $(abspath $(SYNTH_NETLIST))

EQUIV_STEPS_STAGES := 3_scan_swap 4_global_place 5_clone 6_scan_stitch 7_detail_place 8_clock_tree \
  9_global_route 10_detail_route 11_eco

# netlists of the saved databases, with the logs beside them rather than in the layout folder
$(EQUIV_STEPS_NETLISTS)/%.v: LAYOUT_DIR = $(abspath $(EQUIV_STEPS_NETLISTS))
$(EQUIV_STEPS_NETLISTS)/%.v: LAYOUT_THREADS = $(EQUIV_STEPS_THREADS)
$(EQUIV_STEPS_NETLISTS)/%.v: export NETLIST_DB = $(abspath $(EQUIV_STEPS_LAYOUT))/$*.odb
$(EQUIV_STEPS_NETLISTS)/%.v: export NETLIST_FILE = $(abspath $@)

$(EQUIV_STEPS_NETLISTS)/%.v: $(EQUIV_STEPS_LAYOUT)/%.odb flow/stage_netlist.tcl $(FLOW_COMMON)
	$(call run_layout_stage,$*,flow/stage_netlist.tcl)
	@test -s $@

# each step takes the netlist before its stage as the reference
EQUIV_STEPS := scan_swap global_place clone scan_stitch detail_place clock_tree global_route detail_route eco
stage_netlist = $(EQUIV_STEPS_NETLISTS)/$(1).v
EQUIV_STEP_REF_scan_swap := $(EQUIV_STEPS_SYNTH)
$(foreach index,2 3 4 5 6 7 8 9, \
  $(eval EQUIV_STEP_REF_$(word $(index),$(EQUIV_STEPS)) := \
    $(call stage_netlist,$(word $(shell expr $(index) - 1),$(EQUIV_STEPS_STAGES)))))
$(foreach index,1 2 3 4 5 6 7 8 9, \
  $(eval EQUIV_STEP_NET_$(word $(index),$(EQUIV_STEPS)) := $(call stage_netlist,$(word $(index),$(EQUIV_STEPS_STAGES)))))

# the clone stage split in two at a netlist in which every register clone is a
# buffer from its source: first the rebuilt repeater trees, then the copies
EQUIV_STEPS_UNCLONED := $(EQUIV_STEPS_DIR)/middle/5_clone_uncloned.v
EQUIV_STEPS_SPLIT := clone_trees clone_registers
EQUIV_STEP_REF_clone_trees := $(EQUIV_STEP_REF_clone)
EQUIV_STEP_NET_clone_trees := $(EQUIV_STEPS_UNCLONED)
EQUIV_STEP_REF_clone_registers := $(EQUIV_STEPS_UNCLONED)
EQUIV_STEP_NET_clone_registers := $(EQUIV_STEP_NET_clone)

$(EQUIV_STEPS_UNCLONED): $(EQUIV_STEP_NET_clone) tools/equiv_steps_unclone.py
	@mkdir -p $(@D)
	$(PYTHON) tools/equiv_steps_unclone.py $< $@

# registers keep their names through every stage but the cloning, so a step
# pairs them one to one, which is the strict claim; the copies of the clone
# stage need free registers, and settled is the mode that the checker offers for them
EQUIV_STEP_JOB_DEFAULT := 'registers: paired'
EQUIV_STEP_JOB_clone ?= 'mode: settled'
EQUIV_STEP_JOB_clone_registers ?= 'mode: settled'
$(foreach step,$(EQUIV_STEPS) $(EQUIV_STEPS_SPLIT),$(eval EQUIV_STEP_JOB_$(step) ?= $(EQUIV_STEP_JOB_DEFAULT)))
$(foreach step,$(EQUIV_STEPS) $(EQUIV_STEPS_SPLIT),$(eval EQUIV_STEP_WALL_S_$(step) ?= $(EQUIV_STEPS_WALL_S)))

EQUIV_STEPS_TOOLS := tools/equiv_steps_run.sh tools/equiv_steps_compare.py

# $(1) step, $(2) reference, $(3) implementation, $(4) folder; a step whose
# logic cells and connections are unchanged is recorded as such and not run
define equiv_step
mkdir -p $(EQUIV_STEPS_DIR); \
$(PYTHON) tools/equiv_steps_compare.py $(2) $(3) > $(4).compare.txt \
  || { cat $(4).compare.txt; echo "equiv-step-$(1): the netlists could not be compared"; exit 1; }; \
changed=$$(sed -n 's/^changed //p' $(4).compare.txt); \
if grep -q '^logic unchanged' $(4).compare.txt; then \
  echo "equiv-step-$(1): logic cells and connections unchanged, only physical-only cells differ; no proof run"; \
  status=0; wall=0; outcome=unchanged; \
else \
  LIBERTY_FILES="$(SYNTH_LIBS)" tools/equiv_steps_run.sh $(2) $(3) $(4) $(EQUIV_STEPS_THREADS) \
    $(EQUIV_STEP_WALL_S_$(1)) $(EQUIV_STEP_JOB_$(1)) > $(4).log 2>&1; status=$$?; \
  grep -v 'size of diff' $(4).log | tail -3 | cut -c1-400; \
  wall=$$(sed -n 's/^exit [0-9]* wall \([0-9]*\) s$$/\1/p' $(4)/result.txt 2>/dev/null); \
  outcome="exit $$status"; \
fi; \
printf '%-16s %-26s %-26s %8s %-10s %6s s\n' $(1) $(notdir $(2)) $(notdir $(3)) "$$changed" "$$outcome" \
  "$${wall:-?}" > $(4).summary; \
test $$status -eq 0 || echo "equiv-step-$(1): $(notdir $(3)) is not proved equal to $(notdir $(2)) (exit $$status)"
endef

.PHONY: equiv-steps equiv-steps-netlists equiv-steps-bad $(addprefix equiv-step-,$(EQUIV_STEPS) $(EQUIV_STEPS_SPLIT))

equiv-steps-netlists: $(foreach stage,$(EQUIV_STEPS_STAGES),$(call stage_netlist,$(stage)))

$(addprefix equiv-step-,$(EQUIV_STEPS) $(EQUIV_STEPS_SPLIT)): equiv-step-%: $$(EQUIV_STEP_REF_$$*) \
  $$(EQUIV_STEP_NET_$$*) $(EQUIV_STEPS_TOOLS)
	@$(call equiv_step,$*,$(EQUIV_STEP_REF_$*),$(EQUIV_STEP_NET_$*),$(EQUIV_STEPS_DIR)/$*); exit $$status

# the clone stage is proved with the cloned netlist as the golden, under mode
# replace. every run of the netlist before the stage is then a run of the cloned
# one in which each copy powers up like its source, which is also what the
# open-tool check assumes. the hints pair each copy with its source as the clone
# record gives them
EQUIV_CLONE_RECORD := $(EQUIV_STEPS_LAYOUT)/clone_record.txt
EQUIV_CLONE_HINTS := $(EQUIV_STEPS_DIR)/hints/clone.lec
EQUIV_STEPS_HINTED := clone_hinted clone_registers_hinted
EQUIV_STEP_REF_clone_hinted := $(EQUIV_STEP_NET_clone)
EQUIV_STEP_NET_clone_hinted := $(EQUIV_STEP_REF_clone)
EQUIV_STEP_REF_clone_registers_hinted := $(EQUIV_STEP_NET_clone)
EQUIV_STEP_NET_clone_registers_hinted := $(EQUIV_STEPS_UNCLONED)

# the checker refuses a path through a symbolic link, so the shell resolves the hints' path
$(foreach step,$(EQUIV_STEPS_HINTED), \
  $(eval EQUIV_STEP_JOB_$(step) ?= 'mode: replace' "hints: ['$$$$(realpath $(EQUIV_CLONE_HINTS))']") \
  $(eval EQUIV_STEP_WALL_S_$(step) ?= $(EQUIV_STEPS_WALL_S)))

$(EQUIV_CLONE_HINTS): $(EQUIV_CLONE_RECORD) $(EQUIV_STEP_NET_clone) tools/equiv_clone_hints.py
	@mkdir -p $(@D)
	$(PYTHON) tools/equiv_clone_hints.py $(EQUIV_CLONE_RECORD) $@ --copies-in A --netlist $(EQUIV_STEP_NET_clone)

.PHONY: equiv-clone-hinted equiv-clone-hinted-bad $(addprefix equiv-step-,$(EQUIV_STEPS_HINTED))

$(addprefix equiv-step-,$(EQUIV_STEPS_HINTED)): equiv-step-%: $$(EQUIV_STEP_REF_$$*) $$(EQUIV_STEP_NET_$$*) \
  $(EQUIV_CLONE_HINTS) $(EQUIV_STEPS_TOOLS)
	@$(call equiv_step,$*,$(EQUIV_STEP_REF_$*),$(EQUIV_STEP_NET_$*),$(EQUIV_STEPS_DIR)/$*); exit $$status

equiv-clone-hinted: equiv-step-clone_hinted

# the clone stage and its second half run hinted
EQUIV_STEPS_PROVED := $(patsubst clone,clone_hinted,$(EQUIV_STEPS)) clone_trees clone_registers_hinted

# every step runs, one at a time, and the target fails unless each is proved or unchanged
equiv-steps: equiv-steps-netlists $(EQUIV_STEPS_UNCLONED) $(EQUIV_CLONE_HINTS) $(EQUIV_STEPS_TOOLS)
	@failed=""; \
	$(foreach step,$(EQUIV_STEPS_PROVED),echo "equiv step $(step)"; \
	  ( $(call equiv_step,$(step),$(EQUIV_STEP_REF_$(step)),$(EQUIV_STEP_NET_$(step)),$(EQUIV_STEPS_DIR)/$(step)); \
	  exit $$status ) || failed="$$failed $(step)";) \
	printf '%-16s %-26s %-26s %8s %-10s %8s\n' step reference implementation changed outcome wall \
	  > $(EQUIV_STEPS_DIR)/summary.txt; \
	for step in $(EQUIV_STEPS_PROVED); do cat $(EQUIV_STEPS_DIR)/$$step.summary >> $(EQUIV_STEPS_DIR)/summary.txt; done; \
	cat $(EQUIV_STEPS_DIR)/summary.txt; \
	test -z "$$failed" || { echo "equiv-steps: not proved:$$failed"; exit 1; }; \
	echo "equiv-steps: every step proved or unchanged"

# the eco step's netlist with the inputs A1 and B of its first AO21 swapped must
# be refused with a difference at that gate, exit 1 (2 is no answer)
EQUIV_STEPS_BAD_DIR := $(EQUIV_STEPS_DIR)/bad
EQUIV_STEPS_BAD_NETLIST := $(EQUIV_STEPS_BAD_DIR)/11_eco_swapped.v
EQUIV_STEPS_BAD_CELL := AO21x1_ASAP7_75t_L

equiv-steps-bad: $(EQUIV_STEP_REF_eco) $(EQUIV_STEP_NET_eco) $(EQUIV_STEPS_TOOLS)
	@rm -rf $(EQUIV_STEPS_BAD_DIR)
	@mkdir -p $(EQUIV_STEPS_BAD_DIR)
	@gate=$$(sed -n 's/^ $(EQUIV_STEPS_BAD_CELL) \([^ ]*\) (.*/\1/p' $(EQUIV_STEP_NET_eco) | head -1); \
	  range="/^ $(EQUIV_STEPS_BAD_CELL) $$gate (/,/;/"; \
	  a1=$$(sed -n "$${range}s/.*\.A1(\([^)]*\)).*/\1/p" $(EQUIV_STEP_NET_eco)); \
	  b=$$(sed -n "$${range}s/.*\.B(\([^)]*\)).*/\1/p" $(EQUIV_STEP_NET_eco)); \
	  test -n "$$gate" -a -n "$$a1" -a -n "$$b" -a "$$a1" != "$$b" \
	  || { echo "equiv-steps-bad: no $(EQUIV_STEPS_BAD_CELL) to change in $(EQUIV_STEP_NET_eco)"; exit 1; }; \
	  echo "$$gate" > $(EQUIV_STEPS_BAD_DIR)/gate.txt; \
	  sed "$${range}{s/\.A1($$a1)/.A1($$b)/;s/\.B($$b)/.B($$a1)/}" $(EQUIV_STEP_NET_eco) \
	    > $(EQUIV_STEPS_BAD_NETLIST)
	@$(PYTHON) tools/equiv_steps_compare.py $(EQUIV_STEP_NET_eco) $(EQUIV_STEPS_BAD_NETLIST) \
	  > $(EQUIV_STEPS_BAD_DIR)/swap.compare.txt; \
	  grep -q '^changed 1$$' $(EQUIV_STEPS_BAD_DIR)/swap.compare.txt \
	  && grep -q '^reconnected 1$$' $(EQUIV_STEPS_BAD_DIR)/swap.compare.txt \
	  || { cat $(EQUIV_STEPS_BAD_DIR)/swap.compare.txt; echo "equiv-steps-bad: the swap did not change exactly one gate"; exit 1; }
	@$(call equiv_step,eco,$(EQUIV_STEP_REF_eco),$(EQUIV_STEPS_BAD_NETLIST),$(EQUIV_STEPS_BAD_DIR)/eco); \
	  test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_STEPS_BAD_DIR)/eco/equiv.log \
	  && grep -q "suspect: $$(cat $(EQUIV_STEPS_BAD_DIR)/gate.txt) " $(EQUIV_STEPS_BAD_DIR)/eco/equiv.log \
	  || { echo "equiv-steps-bad: the swapped gate was not refused with a difference (exit $$status)"; exit 1; }
	@echo "equiv-steps-bad: refused as expected"

# the first copy of the record rewired to the D net of the second register of the
# record must be refused with exit 1, in the whole step and with that copy as the
# suspect in the second half
EQUIV_CLONE_BAD_DIR := $(EQUIV_STEPS_DIR)/clone_bad
EQUIV_CLONE_BAD_NETLIST := $(EQUIV_CLONE_BAD_DIR)/5_clone_miswired.v

# the D net of the register named in NAME
d_net_of = NAME="$(1)" awk '$$2 == "\\" ENVIRON["NAME"] {inside = 1} \
  inside && match($$0, /\.D\([^)]*\)/) {print substr($$0, RSTART + 3, RLENGTH - 4); exit} \
  inside && /\);/ {exit}' $(2)

equiv-clone-hinted-bad: $(EQUIV_STEP_REF_clone) $(EQUIV_STEP_NET_clone) $(EQUIV_STEPS_UNCLONED) $(EQUIV_CLONE_RECORD) \
  $(EQUIV_CLONE_HINTS) $(EQUIV_STEPS_TOOLS)
	@rm -rf $(EQUIV_CLONE_BAD_DIR)
	@mkdir -p $(EQUIV_CLONE_BAD_DIR)
	@sources=$$(awk '!/^#/ && $$1 != "register" {print $$1}' $(EQUIV_CLONE_RECORD) | head -2); \
	  copy="$$(echo "$$sources" | sed -n 1p)_clone1"; other=$$(echo "$$sources" | sed -n 2p); \
	  own=$$($(call d_net_of,$$copy,$(EQUIV_STEP_NET_clone))); \
	  wrong=$$($(call d_net_of,$$other,$(EQUIV_STEP_NET_clone))); \
	  test -n "$$own" -a -n "$$wrong" -a "$$own" != "$$wrong" \
	  || { echo "equiv-clone-hinted-bad: no D nets to swap for $$copy and $$other"; exit 1; }; \
	  echo "$$copy" > $(EQUIV_CLONE_BAD_DIR)/copy.txt; \
	  COPY="$$copy" NET="$$wrong" awk '$$2 == "\\" ENVIRON["COPY"] {inside = 1} \
	    inside && /\.D\(/ {sub(/\.D\([^)]*\)/, ".D(" ENVIRON["NET"] ")"); inside = 0} {print}' \
	    $(EQUIV_STEP_NET_clone) > $(EQUIV_CLONE_BAD_NETLIST)
	@$(PYTHON) tools/equiv_steps_compare.py $(EQUIV_STEP_NET_clone) $(EQUIV_CLONE_BAD_NETLIST) \
	  > $(EQUIV_CLONE_BAD_DIR)/miswire.compare.txt; \
	  grep -q '^changed 1$$' $(EQUIV_CLONE_BAD_DIR)/miswire.compare.txt \
	  && grep -q '^reconnected 1$$' $(EQUIV_CLONE_BAD_DIR)/miswire.compare.txt \
	  || { cat $(EQUIV_CLONE_BAD_DIR)/miswire.compare.txt; echo "equiv-clone-hinted-bad: the rewiring did not change exactly one register"; exit 1; }
	@$(call equiv_step,clone_hinted,$(EQUIV_CLONE_BAD_NETLIST),$(EQUIV_STEP_REF_clone),$(EQUIV_CLONE_BAD_DIR)/clone_hinted); \
	  test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_CLONE_BAD_DIR)/clone_hinted/equiv.log \
	  || { echo "equiv-clone-hinted-bad: the whole step did not refuse the rewired copy with a difference (exit $$status)"; exit 1; }
	@$(call equiv_step,clone_registers_hinted,$(EQUIV_CLONE_BAD_NETLIST),$(EQUIV_STEPS_UNCLONED),$(EQUIV_CLONE_BAD_DIR)/clone_registers_hinted); \
	  test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_CLONE_BAD_DIR)/clone_registers_hinted/equiv.log \
	  && { grep -qF "suspect: $$(cat $(EQUIV_CLONE_BAD_DIR)/copy.txt) " $(EQUIV_CLONE_BAD_DIR)/clone_registers_hinted/equiv.log \
	    || grep -F "registers without partner (none found): " $(EQUIV_CLONE_BAD_DIR)/clone_registers_hinted/equiv.log \
	    | grep -qE "(: |, )golden $$(sed 's/[][$$.*^\\]/\\&/g' $(EQUIV_CLONE_BAD_DIR)/copy.txt)(,|$$)"; } \
	  || { echo "equiv-clone-hinted-bad: the second half did not refuse the rewired copy at that copy (exit $$status)"; exit 1; }
	@echo "equiv-clone-hinted-bad: refused as expected"
