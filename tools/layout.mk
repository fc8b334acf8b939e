# layout stages in the place-and-route tool, with the log beside the database
# and the wall time appended to stage_times.txt
define run_layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout stage $(1)"
	@start=$$(date +%s); \
	  THREADS=$(LAYOUT_THREADS) laypnr -exit $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/stage_times.txt
endef

# the router's own options that the layout scripts take by name
LAYOUT_OPTIONS_FILE := tools/layout_options.tcl
export LAYOUT_OPTIONS := $(abspath $(LAYOUT_OPTIONS_FILE))

# a stage of a change on a released layout, with its log in the change's own folder
define run_eco_stage
	@mkdir -p $(ECO_LAYOUT_DIR)
	@echo "change stage $(1)"
	@start=$$(date +%s); \
	  ECO_DIR=$(abspath $(ECO_LAYOUT_DIR)) THREADS=$(LAYOUT_THREADS) laypnr -exit $(2) > $(ECO_LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT_DIR)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LAYOUT_DIR)/stage_times.txt
endef

# the same in a folder of its own: $(1) stage, $(2) script, $(3) folder
define run_change_stage
	@mkdir -p $(3)
	@echo "change stage $(1) in $(3)"
	@start=$$(date +%s); \
	  ECO_DIR=$(abspath $(3)) THREADS=$(LAYOUT_THREADS) laypnr -exit $(2) > $(3)/$(1).log 2>&1 \
	  || { tail -30 $(3)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(3)/stage_times.txt
endef
