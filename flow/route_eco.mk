# ----------------------------------------------------------------------------
# route_eco.mk      Repair on the routed database with sign-off parasitics
# ----------------------------------------------------------------------------
# Two passes on sign-off's extracted parasitics: the routed base into
# closure_1, then closure_1 into closure, which is handed off.

ECO_VARIANT        ?= closure
ECO_SIGNOFF        ?= build/signoff/base
ECO_HOLD_MARGIN    ?= 5
ECO_SETUP_MARGIN   ?= 10
ECO_READ_RESERVE   ?= 40
ECO_ROUTE_RESTARTS ?= 3

# The first pass changes hundreds of nets, which it sees only on placement
# estimates. The second pass repairs the first one's routed result on its
# own extracted parasitics, where only the few nets that it changes are
# estimated.
ECO_PASS1_VARIANT = $(ECO_VARIANT)_1
ECO_PASS1_SIGNOFF = build/signoff/$(ECO_PASS1_VARIANT)

ECO_SETTINGS = ECO_VARIANT=$(ECO_VARIANT) \
  ECO_SPEF_SLOW=$(abspath $(ECO_SIGNOFF))/parasitics/SS.spef \
  ECO_SPEF_FAST=$(abspath $(ECO_SIGNOFF))/parasitics/FF.spef \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_READ_RESERVE=$(ECO_READ_RESERVE) ECO_ROUTE_RESTARTS=$(ECO_ROUTE_RESTARTS)

.PHONY: route-eco route-eco-pass route-eco-stamp

# The variant takes the base variant's earlier results by link, since the
# sign-off configuration and the own checks read them by variant.
ECO_BASE_RESULTS = 1_2_yosys.v 1_synth.sdc 2_1_floorplan.odb 3_place.odb 4_cts.odb scan_chains.txt

# A pass is kept when its stamp (scripts/eco_stamp.py) matches the content
# of its scripts, settings and the routed results that it starts from
# (FLOW_VARIANT), and its own results are the ones it wrote; the extracted
# parasitics follow from the start's 6_final.odb, which the stamp holds.
ECO_RESULTS_DIR = $(FLOW_WORK)/results/asap7/sched_pair/$(ECO_VARIANT)
ECO_STAMP = $(PYTHON) scripts/eco_stamp.py --stamp $(FLOW_WORK)/stamps/route-eco-$(ECO_VARIANT).json \
  $(foreach file,flow/route_eco.tcl flow/route_eco_drt.tcl flow/clock_eco.tcl flow/regions.tcl \
    flow/geometry.tcl flow/path_groups.tcl flow/route_eco.mk flow/config.mk scripts/eco_stamp.py \
    scripts/spef_escape.py,--input $(file)) \
  $(foreach file,5_route.odb 5_route.sdc 6_final.odb,--input $(FLOW_RESULTS)/$(file)) \
  --setting "$(FLOW_ROUTE)" \
  --setting "$(filter-out ECO_SPEF_%,$(ECO_SETTINGS))" \
  $(foreach file,5_route.odb 5_route.sdc 6_final.odb 6_final.sdc 6_final.v $(ECO_FINISH_RESULTS),--result $(ECO_RESULTS_DIR)/$(file))

# Whether the final pass would be kept, and the first input that changed
route-eco-stamp:
	@$(ECO_STAMP) check || true

# The logic checks on the repaired netlist (5_eco_repaired.odb), which
# route_eco.tcl saves before its incremental route, while that route runs
.PHONY: route-eco-logic

route-eco-logic:
	signoff run signoff/sched_pair.toml --only gatesim,equiv -D variant=$(ECO_VARIANT) \
	  -D stage=5_eco_repaired -j 4 --out build/signoff/eco-repaired

# Both passes; the first one's parasitics come from the sign-off command
route-eco:
	$(MAKE) --no-print-directory route-eco-pass ECO_VARIANT=$(ECO_PASS1_VARIANT) \
	  ECO_FINISH='do-finish' ECO_FINISH_RESULTS=
	signoff run signoff/sched_pair.toml --only parasitics -D variant=$(ECO_PASS1_VARIANT) \
	  -j $(SIGNOFF_JOBS) --out $(ECO_PASS1_SIGNOFF)
	$(MAKE) --no-print-directory route-eco-pass FLOW_VARIANT=$(ECO_PASS1_VARIANT) \
	  ECO_SIGNOFF=$(ECO_PASS1_SIGNOFF)

# One pass from FLOW_VARIANT to ECO_VARIANT: repair and global route
# (flow/route_eco.tcl), the detailed route in as many processes as it
# starts (flow/route_eco_drt.tcl), and the flow's finish stage.
ECO_FINISH         ?= do-finish do-gds
ECO_FINISH_RESULTS ?= 6_final.gds

route-eco-pass:
	@if $(ECO_STAMP) check; then exit 0; fi; \
	set -e; \
	$(ECO_STAMP) prepare; \
	mkdir -p $(ECO_RESULTS_DIR); \
	rm -f $(ECO_RESULTS_DIR)/5_eco_restart $(ECO_RESULTS_DIR)/5_route.odb; \
	cd $(ECO_RESULTS_DIR) && \
	  for file in $(ECO_BASE_RESULTS); do ln -sfn ../$(FLOW_VARIANT)/$$file $$file; done; \
	cd $(CURDIR); \
	$(FLOW_ROUTE) run RUN_SCRIPT=flow/route_eco.tcl RUN_LOG_NAME_STEM=5_eco_$(ECO_VARIANT) $(ECO_SETTINGS); \
	from=5_eco_groute.odb; start=0; \
	while :; do \
	  $(FLOW_ROUTE) run RUN_SCRIPT=flow/route_eco_drt.tcl RUN_LOG_NAME_STEM=5_eco_drt_$(ECO_VARIANT)_$$start \
	    $(ECO_SETTINGS) ECO_ROUTE_FROM=$$from ECO_ROUTE_START=$$start; \
	  if [ ! -f $(ECO_RESULTS_DIR)/5_eco_restart ]; then break; fi; \
	  from=$$(cat $(ECO_RESULTS_DIR)/5_eco_restart); rm -f $(ECO_RESULTS_DIR)/5_eco_restart; \
	  start=$$((start + 1)); \
	done; \
	test -f $(ECO_RESULTS_DIR)/5_route.odb; \
	$(FLOW_CMD) NUM_CORES=12 CORNERS='slow fast' FLOW_VARIANT=$(ECO_VARIANT) $(ECO_FINISH); \
	$(ECO_STAMP) record

# Endpoint groups of the routed variant on its sign-off run's parasitics at SS
.PHONY: final-paths

final-paths:
	$(FLOW_CMD) NUM_CORES=4 run RUN_SCRIPT=flow/final_paths.tcl RUN_LOG_NAME_STEM=final_paths \
	  FINAL_SPEF=$(abspath $(ECO_SIGNOFF))/parasitics/SS.spef \
	  FINAL_PATHS=$(abspath $(FLOW_REPORTS))/final_paths.txt
