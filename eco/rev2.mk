# ----------------------------------------------------------------------------
# rev2.mk      Revision 2 source copy and its checks
# ----------------------------------------------------------------------------

REV2_WORK   = build/rev2
REV2_SOURCE = $(REV2_WORK)/src
REV2_STAMP  = $(REV2_WORK)/src.done

# The RTL patch first, then the test patches that exist
REV2_PATCHES = eco/cap.patch $(wildcard eco/tests.patch eco/fault.patch)

# Every tracked file is a prerequisite, so that any edit rebuilds the copy.
# Inside the copy git finds no checkout, and the list stays empty.
REV2_TRACKED := $(wildcard $(shell git ls-files 2>/dev/null))

.PHONY: rev2 rev2-bench rev2-fault rev2-power-up

rev2: $(REV2_STAMP)

# Inside a checkout git apply takes the paths from the checkout's root and
# skips those outside the current folder, so the copy's parent is made a
# ceiling and the patches apply as to a plain folder.
$(REV2_STAMP): $(REV2_TRACKED) $(REV2_PATCHES) eco/rev2.mk
	rm -rf $(REV2_SOURCE) $(REV2_STAMP)
	mkdir -p $(REV2_SOURCE)
	git ls-files -z | xargs -0 cp -P --parents -t $(REV2_SOURCE)
	ceiling=$$(cd $(REV2_WORK) && pwd -P); \
	for patch in $(REV2_PATCHES); do \
	  echo "git apply $$patch"; \
	  (cd $(REV2_SOURCE) && GIT_CEILING_DIRECTORIES=$$ceiling git apply $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

# Content of the copy's synthesis inputs (RTL, constraints, flow settings and
# scripts, design.json). The file is rewritten only when that content
# changes, so that an edit elsewhere, which rebuilds the copy, does not
# synthesize revision 2 again (flow/eco_cap.mk).
REV2_SYNTH_INPUTS = $(REV2_WORK)/synth_inputs.sha256

$(REV2_SYNTH_INPUTS): $(REV2_STAMP)
	cd $(REV2_SOURCE) && find rtl constraints flow design.json -type f | LC_ALL=C sort | \
	  xargs sha256sum > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Function sign-off of the copy, with its results beside the base runs
rev2-bench: rev2
	cd $(REV2_SOURCE) && signoff run signoff/sched_pair.toml --only design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out ../../signoff/rev2-bench

# The copy's bench runs from random power-up states (scripts/power_up_sim.py),
# in the copy's own build folder
rev2-power-up: rev2
	cd $(REV2_SOURCE) && $(PYTHON) scripts/power_up_sim.py --build build/power_up

# Fault list and fault injection of the copy, in its own build folder. The list
# is drawn again, so that the cap's registers are among the sampled families.
REV2_FAULT = $(MAKE) --no-print-directory -C $(REV2_SOURCE) -f tests/fault_inject/fault.mk \
  FAULT_WORK=build/fault

rev2-fault: rev2
	$(REV2_FAULT) fault-list
	$(REV2_FAULT) fault-inject
