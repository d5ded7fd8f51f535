# ----------------------------------------------------------------------------
# route_eco.mk      Repair on the routed database with sign-off parasitics
# ----------------------------------------------------------------------------
# Included by the Makefile. make route-eco repairs the routed base variant on
# the parasitics that the sign-off command extracted from it (ECO_SIGNOFF,
# written by 'signoff run --only parasitics' in make signoff-base) and
# writes the variant closure, then
# the flow's finish stage fills it, writes its final report and streams the
# GDS. Sign-off then runs on it with -D variant=closure.

ECO_VARIANT        ?= closure
ECO_SIGNOFF        ?= build/signoff/base
ECO_HOLD_MARGIN    ?= 5
ECO_SETUP_MARGIN   ?= 10
ECO_READ_RESERVE   ?= 40
ECO_ROUTE_RESTARTS ?= 3

ECO_SETTINGS = ECO_VARIANT=$(ECO_VARIANT) \
  ECO_SPEF_SLOW=$(abspath $(ECO_SIGNOFF))/parasitics/SS.spef \
  ECO_SPEF_FAST=$(abspath $(ECO_SIGNOFF))/parasitics/FF.spef \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_READ_RESERVE=$(ECO_READ_RESERVE) ECO_ROUTE_RESTARTS=$(ECO_ROUTE_RESTARTS)

.PHONY: route-eco

# The variant takes the base variant's earlier results by link, since the
# sign-off configuration and the own checks read them by variant.
ECO_BASE_RESULTS = 1_2_yosys.v 1_synth.sdc 2_1_floorplan.odb 3_place.odb 4_cts.odb scan_chains.txt

route-eco:
	$(FLOW_ROUTE) run RUN_SCRIPT=flow/route_eco.tcl RUN_LOG_NAME_STEM=5_eco $(ECO_SETTINGS)
	cd $(FLOW_WORK)/results/asap7/sched_pair/$(ECO_VARIANT) && \
	  for file in $(ECO_BASE_RESULTS); do ln -sfn ../$(FLOW_VARIANT)/$$file $$file; done
	$(FLOW_CMD) NUM_CORES=12 CORNERS='slow fast' FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

# Endpoint groups of the routed variant on its sign-off run's parasitics at SS
.PHONY: final-paths

final-paths:
	$(FLOW_CMD) NUM_CORES=4 run RUN_SCRIPT=flow/final_paths.tcl RUN_LOG_NAME_STEM=final_paths \
	  FINAL_SPEF=$(abspath $(ECO_SIGNOFF))/parasitics/SS.spef \
	  FINAL_PATHS=$(abspath $(FLOW_REPORTS))/final_paths.txt
