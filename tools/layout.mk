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
