# Clock tree, routing and finishing

BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef FLOW_RESULTS
include $(BACKEND_ROOT)/mk/flow.mk
endif

# The design configuration with the later stages' settings
BACKEND_CONFIG ?= $(BACKEND_ROOT)/flow/backend_config.mk
BACKEND_ORFS = $(ORFS) $(if $(BACKEND_CONFIG),DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)))
BACKEND_CORNERS = slow typical fast
BACKEND_TIMING = $(BACKEND_ROOT)/flow/route_timing.tcl

.PHONY: cts grt route postroute postroute-repair postroute-route final cts-report grt-report route-report postroute-report final-report

# Clock tree and repair from the placed database
cts: $(FLOW_RESULTS)/3_place.odb
	$(BACKEND_ORFS) clean_cts
	$(BACKEND_ORFS) do-cts
	$(MAKE) -f $(BACKEND_ROOT)/mk/backend.mk cts-report

# Global route, judged before the detailed route starts
GRT_CORES = 8
grt: $(FLOW_RESULTS)/4_cts.odb
	$(BACKEND_ORFS) clean_route
	$(BACKEND_ORFS) NUM_CORES=$(GRT_CORES) do-5_1_grt
	$(MAKE) -f $(BACKEND_ROOT)/mk/backend.mk grt-report

# Detailed route and filler cells
# The router runs on a thread count of its own, pinned so that its result repeats.
ROUTE_CORES = 10
route: $(FLOW_RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) -f $(BACKEND_ROOT)/mk/backend.mk route-report

# Post-route repair of the routed and filled database, which rewrites 5_route.odb
# The repair saves 5_4_repair_placed.odb, and the route of the changed nets starts from
# it. A repair that changed no net, such as Vt swaps alone, writes 5_route.odb itself.
# Both run on thread counts of their own, pinned so that their results repeat.
REPAIR_CORES = 6
postroute: postroute-repair postroute-route
	$(MAKE) -f $(BACKEND_ROOT)/mk/backend.mk postroute-report

postroute-repair: $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $(FLOW_RESULTS)/5_4_repair_changes.txt
	$(BACKEND_ORFS) NUM_CORES=$(REPAIR_CORES) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=5_4_repair_extract
	$(BACKEND_ORFS) NUM_CORES=$(REPAIR_CORES) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/postroute_repair.tcl RUN_LOG_NAME_STEM=5_4_repair

# A pin that the router finds without access (DRT-1231) is written to 5_4_repair_access.txt,
# and the route starts again with that pin's net unrouted, at most three times.
postroute-route:
	@changes=$$(sed -n 's/^changed_nets //p' $(FLOW_RESULTS)/5_4_repair_changes.txt); \
	if [ -z "$$changes" ]; then echo "postroute: no change count in $(FLOW_RESULTS)/5_4_repair_changes.txt"; exit 1; fi; \
	if [ "$$changes" = 0 ]; then echo "postroute: the repair changed no net and wrote 5_route.odb itself"; exit 0; fi; \
	rm -f $(FLOW_RESULTS)/5_4_repair_access.txt; \
	for attempt in 1 2 3 4; do \
	  if $(BACKEND_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/postroute_route.tcl RUN_LOG_NAME_STEM=5_4_repair_route; then exit 0; fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_LOGS)/5_4_repair_route.log | head -n 1); \
	  if [ -z "$$pin" ] || [ $$attempt = 4 ]; then echo "postroute: the route failed, see $(FLOW_LOGS)/5_4_repair_route.log"; exit 1; fi; \
	  echo "postroute: attempt $$attempt found no access to $$pin, routing its net again"; \
	  echo "$$pin" >> $(FLOW_RESULTS)/5_4_repair_access.txt; \
	done

# Final database, extraction and GDS
FINAL_CORES = 8
final: $(FLOW_RESULTS)/5_route.odb
	$(BACKEND_ORFS) clean_finish
	$(BACKEND_ORFS) NUM_CORES=$(FINAL_CORES) do-finish
	$(BACKEND_ORFS) NUM_CORES=$(FINAL_CORES) do-gds
	$(MAKE) -f $(BACKEND_ROOT)/mk/backend.mk final-report

# Timing, clock and size figures, one session a corner
define backend_report
	@rm -f $(FLOW_REPORTS)/$(1)_figures_*.txt; \
	pids=""; \
	for corner in $(BACKEND_CORNERS); do \
	  $(BACKEND_ORFS) run RUN_SCRIPT=$(BACKEND_TIMING) RUN_LOG_NAME_STEM=$(1)_timing_$$corner \
	    CORNERS=$$corner NUM_CORES=2 TIMING_STAGE=$(1) TIMING_PARASITICS=$(2) > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(BACKEND_CORNERS); do \
	  figures=$(FLOW_REPORTS)/$(1)_figures_$$corner.txt; \
	  if [ ! -s $$figures ]; then echo "backend: no figures for $(1) at $$corner, see $(FLOW_LOGS)/$(1)_timing_$$corner.log"; status=1; continue; fi; \
	  sed "s/^/$(1) $$corner /" $$figures; \
	done; \
	exit $$status
endef

cts-report:
	$(call backend_report,4_cts,placement)

grt-report:
	$(call backend_report,5_1_grt,global_routing)

route-report:
	$(call backend_report,5_route,spef)

postroute-report:
	$(call backend_report,5_route,spef)

final-report:
	$(call backend_report,6_final,spef)
	$(BACKEND_ORFS) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/final_image.tcl RUN_LOG_NAME_STEM=6_image IMAGE_FILE=$(FLOW_WORK)/routed.png
	$(BACKEND_ORFS) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/unit_image.py RUN_LOG_NAME_STEM=6_unit_image IMAGE_STAGE=6_final IMAGE_FILE=$(FLOW_WORK)/units.png
