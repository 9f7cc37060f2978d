# Timing ECO rounds at 880 MHz

ECO880_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef BACKEND_ORFS
include $(ECO880_ROOT)/mk/backend.mk
endif

SIGNOFF ?= signoff
PYTHON ?= python3

# The frozen 850 MHz database, with its 6_final.spef beside it
# Every round works on a copy in the results of its own variant, so make still rebuilds the frozen one as it was.
ECO880_FROZEN_VARIANT ?= base
ECO880_FROZEN ?= $(FLOW_WORK)/results/asap7/trace_compressor/$(ECO880_FROZEN_VARIANT)/6_final.odb
ECO880_VARIANT ?= eco880
ECO880_ROUND ?= 1
ECO880_RESULTS = $(FLOW_WORK)/results/asap7/trace_compressor/$(ECO880_VARIANT)
ECO880_REPORTS = $(FLOW_WORK)/reports/asap7/trace_compressor/$(ECO880_VARIANT)
ECO880_LOGS = $(FLOW_WORK)/logs/asap7/trace_compressor/$(ECO880_VARIANT)
ECO880_STEM = $(ECO880_RESULTS)/round$(ECO880_ROUND)
ECO880_PREVIOUS = $(ECO880_RESULTS)/round$(shell echo $$(($(ECO880_ROUND) - 1)))_final.odb
ECO880_START = $(if $(filter 1,$(ECO880_ROUND)),$(ECO880_FROZEN),$(ECO880_PREVIOUS))
ECO880_SDC = $(ECO880_ROOT)/constraints/func_880.sdc

# The rounds may swap cells to SLVT, so the platform reads its abstracts, views and layouts as well.
ECO880_VT = LVT RVT SLVT
ECO880_ORFS = $(BACKEND_ORFS) FLOW_VARIANT=$(ECO880_VARIANT) ASAP7_USE_VT='$(ECO880_VT)' ECO880_SDC=$(ECO880_SDC)
ECO880_CORES ?= 4
ECO880_MAKE = $(MAKE) --no-print-directory -f $(ECO880_ROOT)/mk/eco.mk

# Limit of the instances that one round touches, in percent of the frozen database's cells
ECO880_ROUND_PERCENT = 3

# Repair settings
# The first round swaps Vt only, which keeps every footprint, pin and wire, so that it
# needs no route. A later round may add sizing (ECO880_SETUP_SEQUENCE=vt_swap,sizeup),
# whose new nets have no extracted wires during the repair, which the setup margin covers.
# Hold does not move with the period, so only a hold that a faster swapped cell breaks
# is repaired, with no margin beyond the frozen database's.
ECO880_SETUP_MARGIN ?= 5
ECO880_HOLD_MARGIN ?= 0
ECO880_SETUP_SEQUENCE ?= vt_swap
ECO880_SLEW_MARGIN ?= 10

ECO880_CHANGE_LIST = openroad -python -exit -no_splash -threads 1 $(ECO880_ROOT)/eco/change_list.py
ECO880_COUNT = $(PYTHON) $(ECO880_ROOT)/scripts/eco_count.py
ECO880_LISTS ?= $(sort $(wildcard $(ECO880_ROOT)/eco/round*_changes.txt))
ECO880_COUNT_CASE = $(ECO880_ROOT)/tests/cases/eco_round_over_limit.txt
ECO880_CONFIG = $(ECO880_ROOT)/signoff/trace_compressor_eco.toml
ECO880_SIGNOFF_OUT ?= $(ECO880_ROOT)/build/signoff/trace_compressor_eco
ECO880_SIGNOFF_ARGS ?=

.PHONY: eco880 eco880-start eco880-timing eco880-repair eco880-route eco880-final eco880-changes eco880-list eco880-count eco880-signoff eco880-signoff-only eco880-handoff

# One whole round: make eco880 ECO880_ROUND=1
eco880:
	@for step in eco880-start "eco880-timing ECO880_STAGE=start" eco880-repair "eco880-timing ECO880_STAGE=placed" \
	    eco880-route eco880-final "eco880-timing ECO880_STAGE=final" "eco880-changes ECO880_STAGE=final" eco880-list eco880-count; do \
	  echo "eco880: round $(ECO880_ROUND), step $$step"; \
	  $(ECO880_MAKE) $$step || { echo "eco880: round $(ECO880_ROUND), step $$step FAILED"; exit 1; }; \
	done

# Copy the start database and its parasitics, and count the frozen cells
eco880-start:
	mkdir -p $(ECO880_RESULTS) $(ECO880_REPORTS) $(ECO880_LOGS)
	cp $(ECO880_START) $(ECO880_STEM)_start.odb
	cp $(basename $(ECO880_START)).spef $(ECO880_STEM)_start.spef
	$(ECO880_CHANGE_LIST) --count $(ECO880_FROZEN) --out $(ECO880_RESULTS)/frozen_cells.txt

# Setup and hold in both modes, one session a mode and corner, the four side by side
# ECO880_STAGE is start, placed (the repaired database on the start's wires) or final.
ECO880_STAGE ?= start
ECO880_TIMING_ODB = $(if $(filter final,$(ECO880_STAGE)),$(ECO880_RESULTS)/6_final.odb,$(ECO880_STEM)_$(ECO880_STAGE).odb)
ECO880_TIMING_SPEF = $(if $(filter final,$(ECO880_STAGE)),$(ECO880_RESULTS)/6_final.spef,$(ECO880_STEM)_start.spef)
ECO880_TIMING_MODES = func shift
ECO880_TIMING_CORNERS = slow fast
ECO880_SHIFT_SDC = $(ECO880_ROOT)/constraints/shift.sdc

ECO880_TIMING_CORES ?= 2

eco880-timing:
	@pids=""; \
	for mode in $(ECO880_TIMING_MODES); do \
	  sdc=$$(test $$mode = func && echo $(ECO880_SDC) || echo $(ECO880_SHIFT_SDC)); \
	  for corner in $(ECO880_TIMING_CORNERS); do \
	    name=round$(ECO880_ROUND)_$(ECO880_STAGE)_$${mode}; \
	    rm -f $(ECO880_REPORTS)/$${name}_$$corner.txt; \
	    echo "eco880: timing of $(notdir $(ECO880_TIMING_ODB)) in $$mode at $$corner"; \
	    $(ECO880_ORFS) run RUN_SCRIPT=$(ECO880_ROOT)/eco/timing.tcl RUN_LOG_NAME_STEM=$${name}_$$corner \
	      CORNERS=$$corner NUM_CORES=$(ECO880_TIMING_CORES) ECO880_SDC=$$sdc ECO880_TIMING_NAME=$$name \
	      ECO880_TIMING_ODB=$(ECO880_TIMING_ODB) ECO880_TIMING_SPEF=$(ECO880_TIMING_SPEF) > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(ECO880_TIMING_MODES); do \
	  for corner in $(ECO880_TIMING_CORNERS); do \
	    name=round$(ECO880_ROUND)_$(ECO880_STAGE)_$${mode}; \
	    figures=$(ECO880_REPORTS)/$${name}_$$corner.txt; \
	    if [ ! -s $$figures ]; then echo "eco880: no figures in $$mode at $$corner, see $(ECO880_LOGS)/$${name}_$$corner.log"; status=1; continue; fi; \
	    grep -v '^#' $$figures | sed "s/^/$(ECO880_STAGE) $$mode $$corner /"; \
	  done; \
	done; \
	exit $$status

# Repair setup at SS and hold at FF, and legalize the changed cells
# Both corners are loaded, each with the start's extracted wires.
eco880-repair:
	$(ECO880_ORFS) run RUN_SCRIPT=$(ECO880_ROOT)/eco/repair.tcl RUN_LOG_NAME_STEM=round$(ECO880_ROUND)_repair \
	  NUM_CORES=$(ECO880_CORES) ECO880_ROUND=$(ECO880_ROUND) ECO880_STEM=$(ECO880_STEM) \
	  ECO880_FROZEN_CELLS=$$(cat $(ECO880_RESULTS)/frozen_cells.txt) ECO880_ROUND_PERCENT=$(ECO880_ROUND_PERCENT) \
	  ECO880_SETUP_MARGIN=$(ECO880_SETUP_MARGIN) ECO880_HOLD_MARGIN=$(ECO880_HOLD_MARGIN) \
	  ECO880_SETUP_SEQUENCE=$(ECO880_SETUP_SEQUENCE) ECO880_SLEW_MARGIN=$(ECO880_SLEW_MARGIN)

# Route the changed nets and fill, which writes 5_route.odb of the variant
# The router takes about 40 GB here, so nothing else large can run beside it.
eco880-route:
	$(ECO880_ORFS) run RUN_SCRIPT=$(ECO880_ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=round$(ECO880_ROUND)_route \
	  NUM_CORES=$(ROUTE_CORES) ECO880_ROUND=$(ECO880_ROUND) ECO880_STEM=$(ECO880_STEM)

# Final database, netlist, extraction and GDS of the variant
eco880-final:
	$(ECO880_ORFS) clean_finish
	$(ECO880_ORFS) NUM_CORES=$(ECO880_CORES) do-finish
	$(ECO880_ORFS) NUM_CORES=$(ECO880_CORES) do-gds
	cp $(ECO880_RESULTS)/6_final.odb $(ECO880_STEM)_final.odb
	cp $(ECO880_RESULTS)/6_final.spef $(ECO880_STEM)_final.spef

# Change list of the round, from its start and its placed or final database
eco880-changes:
	$(ECO880_CHANGE_LIST) --frozen $(ECO880_FROZEN) --start $(ECO880_STEM)_start.odb --result $(ECO880_TIMING_ODB) \
	  --round $(ECO880_ROUND) --out $(ECO880_REPORTS)/round$(ECO880_ROUND)_$(ECO880_STAGE)_changes.txt

# Copy the final change list into eco/ for commit
eco880-list:
	cp $(ECO880_REPORTS)/round$(ECO880_ROUND)_final_changes.txt $(ECO880_ROOT)/eco/round$(ECO880_ROUND)_changes.txt

# Count the touched instances of every round, then the bad list, which must fail on its round's limit alone
ECO880_COUNT_LOG = $(ECO880_REPORTS)/eco_count_case.log

eco880-count:
	$(ECO880_COUNT) $(ECO880_LISTS)
	@mkdir -p $(ECO880_REPORTS)
	@echo "eco_count: expecting a failure on tests/cases/eco_round_over_limit.txt"
	@if $(ECO880_COUNT) $(ECO880_COUNT_CASE) > $(ECO880_COUNT_LOG) 2>&1; then \
	  cat $(ECO880_COUNT_LOG); echo "eco_count: the bad case passed"; exit 1; \
	fi
	@if [ "$$(grep -c '^eco_count: FAIL [a-z]' $(ECO880_COUNT_LOG))" = 1 ] && grep -q '^eco_count: FAIL round 1: .* over 3%$$' $(ECO880_COUNT_LOG); then \
	  grep '^eco_count: FAIL round' $(ECO880_COUNT_LOG); echo "eco_count: the bad case failed on the round limit, as it must"; \
	else \
	  cat $(ECO880_COUNT_LOG); echo "eco_count: the bad case did not fail on the round limit alone"; exit 1; \
	fi

# Sign-off of the 880 MHz database
eco880-signoff:
	$(SIGNOFF) run $(ECO880_CONFIG) -D frozen=$(ECO880_FROZEN_DIR) --out $(ECO880_SIGNOFF_OUT) $(ECO880_SIGNOFF_ARGS)

# Whole sign-off run and final checks of the 880 MHz database
# The chains are the frozen database's, and the final check holds the macros to it.
ECO880_FROZEN_DIR = build/flow/results/asap7/trace_compressor/$(ECO880_FROZEN_VARIANT)
eco880-signoff-only:
	$(MAKE) --no-print-directory -f $(ECO880_ROOT)/mk/signoff.mk signoff-only FLOW_VARIANT=$(ECO880_VARIANT) \
	  SIGNOFF_CONFIG=$(ECO880_CONFIG) SIGNOFF_OUT=$(ECO880_SIGNOFF_OUT) SIGNOFF_ARGS="-D frozen=$(ECO880_FROZEN_DIR) $(ECO880_SIGNOFF_ARGS)" \
	  FINAL_CHAINS=$(FLOW_WORK)/scan/$(ECO880_FROZEN_VARIANT)/chains_cts.txt FINAL_CHECK_ARGS="--frozen $(ECO880_FROZEN)" \
	  HANDOFF_FUNC_SDC=$(ECO880_SDC) HANDOFF_VT="$(ECO880_VT)"

# Hand-off views of the 880 MHz database, timed with its own constraints
eco880-handoff:
	$(MAKE) --no-print-directory -f $(ECO880_ROOT)/mk/signoff.mk handoff-database FLOW_VARIANT=$(ECO880_VARIANT) \
	  HANDOFF_FUNC_SDC=$(ECO880_SDC) HANDOFF_VT="$(ECO880_VT)"
