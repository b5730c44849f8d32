# Elorn-CAL: tests, flow and sign-off
#   make test      the landing checks (what CI runs), about half an hour on 8 cores
#   make signoff   every level from a clean checkout to GDS, then the sign-off runs and the own checks (hours)
#   make views     the hand-off views of both levels into build/views
# Flow targets per level (lane-synth ... lane-final, cal-synth ... cal-final) come from flow/flow.mk.

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_CORES ?= 8
OWN_JOBS ?= 4

# The top's flow runs on 12 threads and the lane's sign-off run beside it on 3. The detailed route repeats exactly
# only at the same thread count, so both are fixed here.
CAL_CORES := 12
LANE_SIGNOFF_CORES := 3

include flow/flow.mk

LANE_GPL_ODB := build/elorn_lane/results/asap7/elorn_lane/base/3_3_place_gp.odb

.PHONY: test model-test fp-test xcheck cases function-lane function-cal lane-gpl-views early-lane early-cal
.PHONY: floorplan-check scan-check-lane signoff views handoff-outline own-checks $(addprefix own-,$(OWN_CHECKS))

# landing checks
test: model-test fp-test xcheck function-lane function-cal lane-gpl-check early-lane floorplan-check \
  scan-check-lane early-cal

model-test:
	python3 -m model.selftest

fp-test:
	BUILD_DIR=build/check/fp bash tests/unit/fp/run.sh

xcheck:
	scripts/xcheck/run.sh all

# The bench cases are generated; this rewrites them and fails if they differ from the committed ones.
cases:
	python3 -m model.scenario
	git diff --exit-code -- tests/cases

function-lane:
	signoff run signoff/elorn_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/check/lane-function

# The top's release 1.1 sources are the frozen ones with eco/elorn_cal_1.1.patch applied, in build/eco/tree.
function-cal: eco-tree
	signoff run signoff/elorn_cal.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/check/cal-function

early-lane: lane-gpl-check
	signoff run signoff/elorn_lane.toml --early $(LANE_GPL_ODB) -j $(SIGNOFF_CORES) --out build/check/lane-early

floorplan-check: lane-gpl-check
	ELORN_LEVEL=elorn_lane ELORN_ODB=$(LANE_GPL_ODB) openroad -exit -no_init scripts/check_floorplan.tcl

# The chains are stitched after global placement, so the lane's two chains can be shifted already.
scan-check-lane: lane-gpl-check
	SCAN_OUT=build/check/scan scripts/scan/run.sh elorn_lane $(LANE_GPL_ODB)

# The top's synthesis and early run take the lane's views written from its global placement.
lane-gpl-views: lane-gpl-check
	$(MAKE) -f flow/flow.mk lane-views ELORN_VIEW_SOURCE=3_3_place_gp NUM_CORES=$(NUM_CORES)

early-cal: lane-gpl-views
	$(MAKE) cal-synth NUM_CORES=$(NUM_CORES)
	signoff run signoff/elorn_cal.toml --early build/elorn_cal/synth.v -j $(SIGNOFF_CORES) --out build/check/cal-early

# full rebuild and sign-off
# The top is built from the release 1.1 sources on the views of the finished lane, and its finish takes the ECO
# rounds on the routed database (cal-eco, a prerequisite of cal-final). The lane's sign-off run goes beside the top's
# route and finish (its output is printed after them); the top's run needs the lane's verdict (levels) and goes
# beside the project's own checks, OWN_JOBS at a time, each of which runs even when another fails.
LANE_FINAL := build/elorn_lane/results/asap7/elorn_lane/base/6_final
CAL_FINAL := build/elorn_cal/results/asap7/elorn_cal/base/6_final

signoff:
	$(MAKE) lane-final NUM_CORES=$(NUM_CORES)
	$(MAKE) lane-views ELORN_VIEW_SOURCE=6_final NUM_CORES=$(NUM_CORES)
	$(MAKE) lane-handoff-views
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/elorn_lane.toml -j $(LANE_SIGNOFF_CORES) --out build/signoff/elorn_lane \
	  >build/signoff/elorn_lane.log 2>&1 & lane=$$!; \
	{ $(MAKE) cal-route NUM_CORES=$(CAL_CORES) && $(MAKE) cal-final NUM_CORES=$(CAL_CORES); } || status=1; \
	wait $$lane || status=1; cat build/signoff/elorn_lane.log; \
	[ $$status = 0 ] || exit 1; \
	$(MAKE) cal-views NUM_CORES=$(CAL_CORES) ELORN_CAL_VIEW_SOURCE=$(CAL_FINAL) || exit 1; \
	$(MAKE) -k -j $(OWN_JOBS) own-checks >build/signoff/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/elorn_cal.toml -j $(SIGNOFF_CORES) --out build/signoff/elorn_cal || status=1; \
	wait $$own || status=1; cat build/signoff/own_checks.log; \
	exit $$status

# hand-off views
# The top's from its finished database and the lane's that the top was built on, into build/views. The small text
# views are also committed under views/, and sign-off compares them with these.
views:
	$(MAKE) cal-views ELORN_CAL_VIEW_SOURCE=$(CAL_FINAL)
	$(MAKE) lane-handoff-views

OWN_CHECKS := scan-lane scan-cal xcheck-lane xcheck-cal flat-timing path-report-lane path-report-cal \
  floorplan-lane floorplan-cal targets crossings coef-nets reset-slow reset-fast
own-checks: $(addprefix own-,$(OWN_CHECKS))

own-scan-lane:
	scripts/scan/run.sh elorn_lane $(LANE_FINAL).odb
own-scan-cal:
	scripts/scan/run.sh elorn_cal $(CAL_FINAL).odb $(LANE_FINAL).odb
own-xcheck-lane:
	scripts/xcheck/run.sh elorn_lane $(LANE_FINAL).odb
own-xcheck-cal:
	scripts/xcheck/run.sh elorn_cal $(CAL_FINAL).odb $(LANE_FINAL).odb
own-flat-timing:
	scripts/timing/run_flat.sh
own-path-report-lane own-path-report-cal: eco-tree
own-path-report-lane:
	ELORN_LEVEL=elorn_lane ELORN_ODB=$(LANE_FINAL).odb ELORN_SPEF=$(LANE_FINAL).spef \
	  openroad -exit -no_init -threads 2 scripts/timing/path_report.tcl
own-path-report-cal:
	ELORN_LEVEL=elorn_cal ELORN_ODB=$(CAL_FINAL).odb ELORN_SPEF=$(CAL_FINAL).spef \
	  openroad -exit -no_init -threads 2 scripts/timing/path_report.tcl
own-floorplan-lane:
	ELORN_LEVEL=elorn_lane ELORN_ODB=$(LANE_FINAL).odb openroad -exit -no_init scripts/check_floorplan.tcl
own-floorplan-cal:
	ELORN_LEVEL=elorn_cal ELORN_ODB=$(CAL_FINAL).odb openroad -exit -no_init scripts/check_floorplan.tcl
own-targets:
	ELORN_LANE_ODB=$(LANE_FINAL).odb ELORN_CAL_ODB=$(CAL_FINAL).odb openroad -exit -no_init scripts/check_targets.tcl

own-coef-nets:
	ELORN_ODB=$(CAL_FINAL).odb openroad -exit -no_init scripts/handoff/coef_nets.tcl

# Reset sweep on the routed netlists with the delays of each corner, about 75 minutes each. The mode-change cases
# with SDF take 1.5 to 2.2 hours a case and run outside make signoff (scripts/mode/run.sh --sdf).
own-reset-slow own-reset-fast: own-reset-%:
	scripts/reset/run.sh --sdf $* $(CAL_FINAL).odb $(LANE_FINAL).odb

# The crossing table is written into runs/crossings.rst, which is committed with it.
own-crossings:
	scripts/handoff/crossings.sh

# outline, macros, blockages and pin groups of the finished top, for the integration notes
handoff-outline:
	ELORN_ODB=$(CAL_FINAL).odb openroad -exit -no_init -threads 2 scripts/handoff/outline.tcl
