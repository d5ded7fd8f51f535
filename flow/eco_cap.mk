# ----------------------------------------------------------------------------
# eco_cap.mk      Read starvation cap ECO of revision 2
# ----------------------------------------------------------------------------
# Included by the Makefile after the flow's variables. make eco-cap
# synthesizes the patched copy with the base settings, lists both netlists,
# patches the signed-off base database (variant ECO_CAP_BASE, the routed
# repair's closure) with flow/eco_cap.tcl into the variant rev2, and from a
# routed start runs the finish stage and the GDS.

ifndef REV2_SOURCE
include eco/rev2.mk
endif

ECO_CAP_VARIANT      ?= rev2
ECO_CAP_BASE         ?= $(ECO_VARIANT)
ECO_CAP_START        ?= 6_final.odb
ECO_CAP_MAX_MOVED    ?= 300
ECO_CAP_HOLD_MARGIN  ?= 13
ECO_CAP_RESTARTS     ?= 3
ECO_CAP_THREADS      ?= 12

# Cells of the patched modules, whose gates alone may move or go
ECO_CAP_MOVABLE      ?= u_sched_*/u_read_queue/* u_sched_*/u_params/* u_ring/*

ECO_CAP_WORK     = build/flow-rev2
ECO_CAP_SYNTH    = $(ECO_CAP_WORK)/results/asap7/sched_pair/$(ECO_CAP_VARIANT)
ECO_CAP_LISTINGS = $(ECO_CAP_WORK)/listings
ECO_CAP_RESULTS  = $(FLOW_WORK)/results/asap7/sched_pair/$(ECO_CAP_VARIANT)
ECO_CAP_REPORTS  = $(FLOW_WORK)/reports/asap7/sched_pair/$(ECO_CAP_VARIANT)
ECO_CAP_OBJECTS  = $(FLOW_WORK)/objects/asap7/sched_pair/$(ECO_CAP_VARIANT)/eco_cap

# The synthesis of the copy runs in its own work folder, with the base
# variant's settings and the copy's sources.
ECO_CAP_FLOW = $(FLOW_CMD) WORK_HOME=$(ECO_CAP_WORK) FLOW_VARIANT=$(ECO_CAP_VARIANT)

ECO_CAP_SETTINGS = ECO_START=$(ECO_CAP_START) \
  ECO_RESULTS=$(abspath $(ECO_CAP_RESULTS)) ECO_REPORTS=$(abspath $(ECO_CAP_REPORTS)) \
  ECO_WORK=$(abspath $(ECO_CAP_OBJECTS)) \
  ECO_BASE_NETLIST=$(abspath $(ECO_CAP_LISTINGS))/base.txt \
  ECO_REV2_NETLIST=$(abspath $(ECO_CAP_LISTINGS))/$(ECO_CAP_VARIANT).txt \
  ECO_MAX_MOVED=$(ECO_CAP_MAX_MOVED) ECO_HOLD_MARGIN=$(ECO_CAP_HOLD_MARGIN) \
  ECO_ROUTE_RESTARTS=$(ECO_CAP_RESTARTS) ECO_MOVABLE='$(ECO_CAP_MOVABLE)' \
  ECO_PYTHON=$(shell $(PYTHON) -c 'import sys; print(sys.executable)')

.PHONY: eco-cap eco-cap-synth eco-cap-checks eco-cap-signoff

eco-cap-synth: $(ECO_CAP_SYNTH)/1_synth.odb

$(ECO_CAP_SYNTH)/1_synth.odb: $(REV2_SYNTH_INPUTS) flow/config.mk
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	  $(REV2_SOURCE)/design.json $(REV2_SOURCE)); \
	$(ECO_CAP_FLOW) NUM_CORES=8 VERILOG_FILES="$$files" synth

# Flat listings of the base and revision 2 synthesized netlists
$(ECO_CAP_LISTINGS)/$(ECO_CAP_VARIANT).txt: $(ECO_CAP_SYNTH)/1_synth.odb flow/eco_cap_netlist.tcl
	$(ECO_CAP_FLOW) NUM_CORES=1 run RUN_SCRIPT=flow/eco_cap_netlist.tcl RUN_LOG_NAME_STEM=eco_cap_netlist \
	  ECO_NETLIST_OUT=$(abspath $@)

$(ECO_CAP_LISTINGS)/base.txt: $(FLOW_WORK)/results/asap7/sched_pair/base/1_synth.odb flow/eco_cap_netlist.tcl
	$(FLOW_CMD) FLOW_VARIANT=base NUM_CORES=1 run RUN_SCRIPT=flow/eco_cap_netlist.tcl \
	  RUN_LOG_NAME_STEM=eco_cap_netlist ECO_NETLIST_OUT=$(abspath $@)

# The ECO on the signed-off base database. ECO_CAP_START names another stage
# for a trial, with ECO_CAP_BASE=base (5_1_grt.odb, 4_cts.odb). A routed start is
# written as the variant's 5_route.odb, which the finish stage fills,
# reports and streams.
eco-cap: $(ECO_CAP_LISTINGS)/$(ECO_CAP_VARIANT).txt $(ECO_CAP_LISTINGS)/base.txt \
  $(FLOW_WORK)/results/asap7/sched_pair/$(ECO_CAP_BASE)/$(ECO_CAP_START)
	$(FLOW_CMD) FLOW_VARIANT=$(ECO_CAP_BASE) NUM_CORES=$(ECO_CAP_THREADS) CORNERS='slow fast' run RUN_SCRIPT=flow/eco_cap.tcl \
	  RUN_LOG_NAME_STEM=eco_cap $(ECO_CAP_SETTINGS)
	$(if $(filter 6_final.odb 5_route.odb,$(ECO_CAP_START)), \
	  $(FLOW_CMD) NUM_CORES=$(ECO_CAP_THREADS) CORNERS='slow fast' FLOW_VARIANT=$(ECO_CAP_VARIANT) do-finish do-gds)

# The ECO's own targets on the finished variant: new flops on the start's
# clock leaves and in its chains, and the shift through every chain.
eco-cap-checks:
	$(FLOW_CMD) FLOW_VARIANT=$(ECO_CAP_VARIANT) NUM_CORES=1 run RUN_SCRIPT=flow/eco_cap_check.tcl \
	  RUN_LOG_NAME_STEM=eco_cap_check ECO_CHECK_ODB=6_final.odb \
	  ECO_START_NETLIST=$(abspath $(ECO_CAP_OBJECTS))/start.net
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO_CAP_RESULTS)/6_final.v \
	  --chains $(ECO_CAP_RESULTS)/scan_chains.txt --work build/own_checks/$(ECO_CAP_VARIANT)/scan_shift

# Sign-off of revision 2 runs in the patched copy, whose design.json names the
# revision 2 RTL and testbench; its paths reach the builds two levels up.
eco-cap-signoff: rev2
	cd $(REV2_SOURCE) && signoff run signoff/sched_pair-eco.toml -j $(SIGNOFF_JOBS) --out ../../signoff/eco-cap
