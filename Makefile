# ----------------------------------------------------------------------------
# Makefile      Build and check targets of sched_pair
# ----------------------------------------------------------------------------

PYTHON ?= python3

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

FLOW_WORK    = build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sched_pair/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/sched_pair/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS unconditionally, so the whole list goes on
# the command line. DFFHQx4 has no scan twin. ABC maps most equality compares
# to SLVT XOR and XNOR gates off the critical paths, which alone took SLVT past
# a quarter of the cells, so those gates stay LVT or RVT.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
  XOR2*_ASAP7_75t_SL XNOR2*_ASAP7_75t_SL

# Thread counts are fixed, since the placer and the router repeat exactly only
# at a fixed count: 8 up to global routing, 14 for detailed routing.
FLOW_CMD = $(MAKE) --no-print-directory -f flow/flow.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW = $(FLOW_CMD) NUM_CORES=8

# Each stage deletes what its changed inputs made stale and dates the results
# it keeps before make runs, and stamps its inputs once it ends well. The
# NAME=VALUE words of each stage's command are stamped as its settings, so the
# list must match the commands in the recipes.
FLOW_STAMPS = $(PYTHON) scripts/flow_stamps.py --work $(FLOW_WORK) --variant $(FLOW_VARIANT) \
  --command synth="$(FLOW)" --command floorplan="$(FLOW)" --command place="$(FLOW)" \
  --command cts="$(FLOW_CORNERS)" --command grt="$(FLOW_CORNERS)" \
  --command route="$(FLOW_ROUTE)" --command finish="$(FLOW_ROUTE)"

.PHONY: synth floorplan place place-reports flow-ci flow-stamps flow-adopt

# Each stage target runs the one before, so that every stage gets its own
# stamp.
synth:
	@$(FLOW_STAMPS) prepare synth
	$(FLOW) synth
	@$(FLOW_STAMPS) record synth

floorplan: synth
	@$(FLOW_STAMPS) prepare floorplan
	$(FLOW) floorplan
	@$(FLOW_STAMPS) record floorplan

place: floorplan
	@$(FLOW_STAMPS) prepare place
	$(FLOW) place
	@$(FLOW_STAMPS) record place
	$(MAKE) --no-print-directory place-reports

place-reports: $(FLOW_REPORTS)/place_summary.txt $(FLOW_REPORTS)/place.png

$(FLOW_REPORTS)/place_summary.txt: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl flow/path_groups.tcl
	$(FLOW) run RUN_SCRIPT=flow/place_report.tcl RUN_LOG_NAME_STEM=place_report

$(FLOW_REPORTS)/place.png: $(FLOW_RESULTS)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< PICTURE_PNG=$@ openroad -no_splash -exit flow/picture.tcl

flow-ci: place
	$(PYTHON) scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk

# What the next run keeps and reruns, and the first input that changed
flow-stamps:
	@$(FLOW_STAMPS) check

# Stamps for results built before stamps existed, taken on trust
flow-adopt:
	@$(FLOW_STAMPS) adopt

# Clock tree and global routing time the slow and the fast corner together.
FLOW_CORNERS = $(FLOW) CORNERS='slow fast'

.PHONY: cts grt cts-reports

cts: place
	@$(FLOW_STAMPS) prepare cts
	$(FLOW_CORNERS) cts
	@$(FLOW_STAMPS) record cts
	$(MAKE) --no-print-directory cts-reports

cts-reports: $(FLOW_REPORTS)/cts_clock.txt

$(FLOW_REPORTS)/cts_clock.txt: $(FLOW_RESULTS)/4_cts.odb flow/clock_report.tcl
	$(FLOW_CORNERS) run RUN_SCRIPT=flow/clock_report.tcl RUN_LOG_NAME_STEM=cts_clock

# The global routing hook writes grt_clock.txt and congestion.png itself,
# because both need the router's own data.
grt: cts
	@$(FLOW_STAMPS) prepare grt
	$(FLOW_CORNERS) grt
	@$(FLOW_STAMPS) record grt

# Detailed routing, fill, the final report and the GDS. The base route stops
# after pass ROUTE_LAST_PASS, counted from 0, with its last violations left,
# because its last passes at the bank rows' gated clocks take hours
# (runs/r20_route.rst). The base database is not handed off: the routed
# repair's detailed route (flow/route_eco_drt.tcl) has no pass limit and
# must end clean. ROUTE_LAST_PASS= lets the router run to its own end.
ROUTE_LAST_PASS ?= 3
FLOW_ROUTE = $(FLOW_CMD) NUM_CORES=14 CORNERS='slow fast' \
  $(if $(ROUTE_LAST_PASS),DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS))

.PHONY: route final final-reports

route: grt
	@$(FLOW_STAMPS) prepare route
	$(FLOW_ROUTE) route
	@$(FLOW_STAMPS) record route

final: route
	@$(FLOW_STAMPS) prepare finish
	$(FLOW_ROUTE) finish
	@$(FLOW_STAMPS) record finish
	$(MAKE) --no-print-directory final-reports

final-reports: $(FLOW_REPORTS)/final.png

$(FLOW_REPORTS)/final.png: $(FLOW_RESULTS)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTES=1 PICTURE_ODB=$< PICTURE_PNG=$@ openroad -no_splash -exit flow/picture.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT = build/signoff/full

.PHONY: signoff signoff-base signoff-closure signoff-rev2 own-checks probe-checks

# Everything from a clean checkout, for both revisions: the base flow to GDS,
# the routed repair on it (variant closure, the base revision that is handed
# off), its views, own checks (scripts/own_checks.py) and sign-off, then the
# revision 2 ECO on the closure database, its views, its own targets and its
# sign-off.
# Every step runs whose inputs exist, and the target fails if any fails.
# Steps whose database is missing are skipped with a message.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	if [ -f $(ECO_RESULTS_DIR)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory signoff-rev2 || status=1; \
	else \
	  echo "signoff: revision 2 skipped, $(ECO_RESULTS_DIR)/6_final.odb is missing"; status=1; \
	fi; \
	exit $$status

# The routed repair reads the parasitics that the sign-off command extracts
# from the routed base variant (flow/route_eco.mk).
signoff-base: final
	status=0; \
	signoff run signoff/sched_pair.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF) || status=1; \
	if $(MAKE) --no-print-directory route-eco; then \
	  $(MAKE) --no-print-directory signoff-closure || status=1; \
	else \
	  echo "signoff: sign-off of the routed repair skipped, make route-eco failed"; status=1; \
	fi; \
	exit $$status

signoff-closure:
	status=0; \
	$(MAKE) --no-print-directory -j 4 views FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$(PYTHON) scripts/own_checks.py --variant $(ECO_VARIANT) || status=1; \
	signoff run signoff/sched_pair.toml -D variant=$(ECO_VARIANT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	exit $$status

signoff-rev2: eco-cap
	status=0; \
	$(MAKE) --no-print-directory -j 4 views FLOW_VARIANT=$(ECO_CAP_VARIANT) || status=1; \
	$(MAKE) --no-print-directory eco-cap-checks || status=1; \
	$(MAKE) --no-print-directory eco-cap-signoff || status=1; \
	exit $$status

own-checks:
	$(PYTHON) scripts/own_checks.py --variant $(FLOW_VARIANT)

# Bad inputs that the own checks must reject, on the placed database
probe-checks: flow-ci
	$(PYTHON) tests/own_checks/probe_checks.py --variant $(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Protocol models and fault injection
# ----------------------------------------------------------------------------

include model/murphi/models.mk
include tests/fault_inject/fault.mk
include flow/route_eco.mk
include flow/views.mk
include eco/rev2.mk
include flow/eco_cap.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8
PLACED_ODB    = $(FLOW_RESULTS)/3_place.odb

.PHONY: ci ci-function ci-early four-state power-up probe-rtl cases

# The README's test command: function, fault injection, four-state reset,
# the bench from random power-up states and its probe,
# flow to placement with scan, the own checks' probes, early sign-off of the
# placed database. The layout stream (flow to placement, probes, early
# sign-off) and the RTL stream (function, fault injection, four-state, power-up
# and its probe) share
# nothing, so they run side by side as two make runs, each serial inside
# (the flow's own makefile is not safe under -j: with -j 2 it looked for
# 2_1_floorplan.sdc before the floorplan had written it). The RTL stream's
# output follows the layout stream's; the target fails if either fails.
# The flow's thread count stays fixed, so its placement does not change.
ci:
	@mkdir -p build
	$(MAKE) --no-print-directory ci-rtl > build/ci-rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$rtl; rtl_status=$$?; \
	echo "---- RTL stream (build/ci-rtl.log) ----"; cat build/ci-rtl.log; \
	echo "layout stream exit $$layout, RTL stream exit $$rtl_status"; \
	test $$layout -eq 0 && test $$rtl_status -eq 0

.PHONY: ci-layout ci-rtl

ci-layout: flow-ci probe-checks ci-early

ci-rtl: ci-function fault-inject four-state power-up probe-rtl

ci-function:
	signoff run signoff/sched_pair.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

ci-early: flow-ci
	signoff run signoff/sched_pair.toml --early $(PLACED_ODB) \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

four-state:
	$(PYTHON) scripts/four_state_sim.py

power-up:
	$(PYTHON) scripts/power_up_sim.py

# A copy of the RTL with a lost reset, which the power-up check must reject
probe-rtl:
	$(PYTHON) tests/own_checks/probe_rtl_checks.py

# Regenerates the testbench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py
