# Flow targets for both levels: make -f flow/flow.mk lane-place, or include this file from the top Makefile

ELORN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# DFFHQx4 and DFFLQx4 have Q but no scan twin. Synthesis maps flops to the scan twins itself, so SDF* is left free
# for the resizer. The platform sets DONT_USE_CELLS itself, so only make's command line can change it.
ELORN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# ORFS runs from the project's root, where the SDC files find their sourced parts.
elorn_orfs = $(MAKE) -C $(ELORN_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ELORN_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(ELORN_ROOT)/build/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ELORN_DONT_USE)'

elorn_results = $(ELORN_ROOT)/build/$(1)/results/asap7/$(1)/base

# ORFS redoes a stage by file dates. These make it follow content: a stage whose project inputs changed loses its
# results and every later stage's, and unchanged inputs get a date in the past (flow/scripts/stage_inputs.tcl).
elorn_fresh = tclsh $(ELORN_ROOT)/flow/scripts/stage_inputs.tcl check $(ELORN_ROOT) $(1)
elorn_record = tclsh $(ELORN_ROOT)/flow/scripts/stage_inputs.tcl record $(ELORN_ROOT) $(1)

# Stage report at the slow corner: cells, area, utilization, threshold voltages and slack per clock.
elorn_report = $(call elorn_orfs,$(1)) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/report_stage.tcl \
  RUN_LOG_NAME_STEM=elorn_$(2) ELORN_STAGE=$(2)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-clean
.PHONY: cal-synth cal-floorplan cal-place cal-cts cal-grt cal-route cal-final cal-clean

# The top's stages read the release 1.1 sources from build/eco/tree.
cal-synth cal-floorplan cal-place cal-cts cal-grt cal-route cal-final cal-gpl-check: eco-tree

lane-synth cal-synth: %-synth:
	$(call elorn_fresh,$(elorn_$*))
	$(call elorn_orfs,$(elorn_$*)) synth
	$(call elorn_record,$(elorn_$*))
	cp $(call elorn_results,$(elorn_$*))/1_2_yosys.v $(ELORN_ROOT)/build/$(elorn_$*)/synth.v
	$(call elorn_report,$(elorn_$*),1_synth)

lane-floorplan cal-floorplan: %-floorplan:
	$(call elorn_fresh,$(elorn_$*))
	$(call elorn_orfs,$(elorn_$*)) floorplan
	$(call elorn_record,$(elorn_$*))
	$(call elorn_report,$(elorn_$*),2_floorplan)

lane-place cal-place: %-place:
	$(call elorn_fresh,$(elorn_$*))
	$(call elorn_orfs,$(elorn_$*)) place
	$(call elorn_record,$(elorn_$*))
	cp $(call elorn_results,$(elorn_$*))/1_2_yosys.v $(ELORN_ROOT)/build/$(elorn_$*)/synth.v
	cp $(call elorn_results,$(elorn_$*))/3_place.odb $(ELORN_ROOT)/build/$(elorn_$*)/placed.odb
	$(call elorn_report,$(elorn_$*),3_place)

lane-cts cal-cts: %-cts:
	$(call elorn_fresh,$(elorn_$*))
	$(call elorn_orfs,$(elorn_$*)) cts
	$(call elorn_record,$(elorn_$*))
	$(call elorn_report,$(elorn_$*),4_cts)

# The top's shift-mode hold repair follows the tree in a session of its own, and every later top stage starts from it.
# It runs again whenever the flow rebuilds the tree.
ELORN_SHIFT_HOLD_DONE = $(call elorn_results,elorn_cal)/4_2_shift_hold.done
.PHONY: cal-shift-hold
cal-shift-hold: cal-cts
	if [ ! -e $(ELORN_SHIFT_HOLD_DONE) ] || [ $(call elorn_results,elorn_cal)/4_1_cts.odb -nt $(ELORN_SHIFT_HOLD_DONE) ]; then \
	  $(call elorn_orfs,elorn_cal) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/elorn_cal_shift_hold.tcl \
	    RUN_LOG_NAME_STEM=4_2_shift_hold && touch $(ELORN_SHIFT_HOLD_DONE); \
	fi
	$(call elorn_record,elorn_cal)
cal-grt cal-route cal-final: cal-shift-hold

# The top's shift-mode hold repair on the global route, in a session of its own after the flow's global route; it
# writes 5_1_grt.odb back, and detailed routing starts from it.
ELORN_GRT_HOLD_DONE = $(call elorn_results,elorn_cal)/5_1_1_grt_hold.done
.PHONY: cal-grt-hold
cal-grt-hold: cal-grt
	if [ ! -e $(ELORN_GRT_HOLD_DONE) ] || [ $(call elorn_results,elorn_cal)/5_1_grt.odb -nt $(ELORN_GRT_HOLD_DONE) ]; then \
	  $(call elorn_orfs,elorn_cal) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/elorn_cal_grt_hold.tcl \
	    RUN_LOG_NAME_STEM=5_1_1_grt_hold && touch $(ELORN_GRT_HOLD_DONE); \
	fi
	$(call elorn_record,elorn_cal)
cal-route cal-final: cal-grt-hold

# Global route alone, to judge congestion and timing before the long detailed route
lane-grt cal-grt: %-grt:
	$(call elorn_fresh,$(elorn_$*))
	$(call elorn_orfs,$(elorn_$*)) $(call elorn_results,$(elorn_$*))/5_1_grt.odb
	$(call elorn_record,$(elorn_$*))
	$(call elorn_report,$(elorn_$*),5_1_grt)

lane-route cal-route: %-route:
	$(call elorn_fresh,$(elorn_$*))
	$(call elorn_orfs,$(elorn_$*)) route
	$(call elorn_record,$(elorn_$*))
	$(call elorn_report,$(elorn_$*),5_route)

# ECO on the routed top, written back to 5_route before the finish. A round finishes the top, finds the misses
# one mode and corner per session (elorn_cal_eco_find.tcl) and edits and routes the database (elorn_cal_eco.tcl).
# Each round routes every data net of the top again (about 33 minutes). The second takes what the first one's
# route moved, such as the sixth rebuild's shift-mode hold miss of 2.6 ps at FF and a repeater's 180 um of M2. A
# detailed route that kept the other wires stayed at about 3,100 violations (mostly M2 spacing) over three passes.
# ELORN_ECO_ROUNDS sets the count. Each round also moves register clock pins that lie far from their leaf buffer
# on the leaves found over the clock slew limit. A last step routes again on M7 the slew nets across the lane row
# that the last round's findings name and its repeater rule left (elorn_cal_eco_crossings.tcl); it changes no cell
# and does nothing when there are none.
ELORN_ECO_DONE = $(call elorn_results,elorn_cal)/5_4_eco.done
ELORN_ECO_ROUNDS ?= 2
# The fast corner's sessions run side by side, flat ones (stand-alone sta, with the routed lanes) among them, and
# then the others, which read the fast corner's findings.
ELORN_ECO_FAST = func:fast shift:fast flat-func:fast flat-shift:fast
ELORN_ECO_FIND_CORES ?= 3
ELORN_ECO_SLOW = func:slow shift:slow func:typ
.PHONY: cal-eco
cal-eco: cal-route
	$(call elorn_fresh,elorn_cal)
	if [ ! -e $(ELORN_ECO_DONE) ] || [ $(call elorn_results,elorn_cal)/5_2_route.odb -nt $(ELORN_ECO_DONE) ]; then \
	  rm -f $(call elorn_results,elorn_cal)/eco_*_find_*.tcl $(call elorn_results,elorn_cal)/eco_*_flat_*.tcl; \
	  for round in $(shell seq $(ELORN_ECO_ROUNDS)); do \
	    $(call elorn_orfs,elorn_cal) finish || exit 1; \
	    for finds in "$(ELORN_ECO_FAST)" "$(ELORN_ECO_SLOW)"; do \
	      jobs=; \
	      for find in $$finds; do \
	        mode=$${find%:*}; corner=$${find#*:}; script=elorn_cal_eco_find; \
	        if [ $${mode%-*} = flat ]; then mode=$${mode#flat-}; script=elorn_cal_eco_flat_run; fi; \
	        $(call elorn_orfs,elorn_cal) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/$$script.tcl \
	          RUN_LOG_NAME_STEM=elorn_eco_$${round}_$${script#elorn_cal_eco_}_$${mode}_$$corner CORNERS=$$corner \
	          ELORN_ECO_MODE=$$mode ELORN_ECO_ROUND=$$round NUM_CORES=$(ELORN_ECO_FIND_CORES) > /dev/null & jobs="$$jobs $$!"; \
	      done; \
	      for job in $$jobs; do wait $$job || exit 1; done; \
	    done; \
	    $(call elorn_orfs,elorn_cal) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/elorn_cal_eco.tcl \
	      RUN_LOG_NAME_STEM=elorn_eco_$$round CORNERS=slow ELORN_ECO_ROUND=$$round || exit 1; \
	  done; \
	  $(call elorn_orfs,elorn_cal) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/elorn_cal_eco_crossings.tcl \
	    RUN_LOG_NAME_STEM=elorn_eco_crossings CORNERS=slow ELORN_ECO_ROUNDS=$(ELORN_ECO_ROUNDS) || exit 1; \
	  touch $(ELORN_ECO_DONE); \
	fi
	$(call elorn_record,elorn_cal)
cal-final: cal-eco

# Worst slack per clock of a top stage in one mode at one corner, for example
# make -f flow/flow.mk cal-slack SLACK_STAGE=5_route SLACK_MODE=shift SLACK_CORNER=fast
SLACK_STAGE ?= 5_route
SLACK_MODE ?= func
SLACK_CORNER ?= slow
.PHONY: cal-slack
cal-slack:
	$(call elorn_orfs,elorn_cal) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/elorn_cal_stage_slack.tcl \
	  RUN_LOG_NAME_STEM=elorn_slack_$(SLACK_STAGE)_$(SLACK_MODE)_$(SLACK_CORNER) CORNERS=$(SLACK_CORNER) \
	  ELORN_STAGE=$(SLACK_STAGE) ELORN_MODE=$(SLACK_MODE)

# The lane's clock trees from its own pins, at the slow corner with the derates and at the fast corner, for example
# make -f flow/flow.mk lane-tree-report TREE_STAGE=4_cts. It fails when a tree misses the lane's aims or can't be read.
TREE_STAGE ?= 4_cts
ELORN_TREE_REPORT = $(ELORN_ROOT)/build/elorn_lane/reports/asap7/elorn_lane/base/elorn_tree_$(TREE_STAGE).rpt
.PHONY: lane-tree-report
lane-tree-report:
	rm -f $(ELORN_TREE_REPORT)
	$(call elorn_orfs,elorn_lane) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/elorn_lane_tree_report.tcl \
	  RUN_LOG_NAME_STEM=elorn_tree_$(TREE_STAGE) ELORN_STAGE=$(TREE_STAGE)
	grep -q "^LANE TREE PASS" $(ELORN_TREE_REPORT)

lane-final cal-final: %-final:
	$(call elorn_fresh,$(elorn_$*))
	$(call elorn_orfs,$(elorn_$*)) finish
	$(call elorn_record,$(elorn_$*))
	cp $(call elorn_results,$(elorn_$*))/1_2_yosys.v $(ELORN_ROOT)/build/$(elorn_$*)/synth.v
	cp $(call elorn_results,$(elorn_$*))/6_final.odb $(ELORN_ROOT)/build/$(elorn_$*)/final.odb
	cp $(call elorn_results,$(elorn_$*))/6_final.gds $(ELORN_ROOT)/build/$(elorn_$*)/final.gds
	$(call elorn_report,$(elorn_$*),6_final)

lane-clean cal-clean: %-clean:
	rm -rf $(ELORN_ROOT)/build/$(elorn_$*)

elorn_lane = elorn_lane
elorn_cal = elorn_cal

# CI: global placement of a level, then its constraints, supplies and macros in both modes. A constraint that names
# nothing only warns in OpenSTA, so the log is searched for those warnings as well.
.PHONY: lane-gpl-check cal-gpl-check
lane-gpl-check cal-gpl-check: %-gpl-check:
	$(call elorn_fresh,$(elorn_$*))
	$(call elorn_orfs,$(elorn_$*)) $(call elorn_results,$(elorn_$*))/3_3_place_gp.odb
	$(call elorn_record,$(elorn_$*))
	for mode in func shift; do \
	  $(call elorn_orfs,$(elorn_$*)) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/gpl_check.tcl \
	    RUN_LOG_NAME_STEM=elorn_gpl_check_$$mode ELORN_CHECK_SDC=$(ELORN_ROOT)/constraints/$(elorn_$*)_$$mode.sdc || exit 1; \
	  if grep -E "(WARNING STA-[0-9]+|Warning[ 0-9]*:).* '[^']+' not found" \
	      $(ELORN_ROOT)/build/$(elorn_$*)/logs/asap7/$(elorn_$*)/base/elorn_gpl_check_$$mode.log; then \
	    echo "GPL CHECK FAIL: a constraint in $(elorn_$*)_$$mode.sdc names nothing"; exit 1; \
	  fi; \
	done

# Lane views for the top: a Liberty view per corner, each in a session of its own, and the abstract. The source stage
# is the routed lane by default; an earlier one (ELORN_VIEW_SOURCE=3_place) lets the top start sooner.
ELORN_VIEW_SOURCE ?= 6_final
ELORN_VIEW_DIR ?= $(ELORN_ROOT)/build/elorn_lane
.PHONY: lane-views
lane-views:
	for corner in slow fast typ; do \
	  $(call elorn_orfs,elorn_lane) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=elorn_views_$$corner CORNERS=$$corner ELORN_VIEW_SOURCE=$(ELORN_VIEW_SOURCE) \
	    ELORN_VIEW_DIR=$(abspath $(ELORN_VIEW_DIR)) || exit 1; \
	done

# Hand-off views of the top in build/views/elorn_cal: Liberty for each mode and corner, each in a session of its
# own, the abstract, the SDC of each mode, and the database's netlist, parasitics and GDS. The database is the
# finished top unless ELORN_CAL_VIEW_SOURCE names another, by its path without the extension. The kit has one
# extraction rule set, so one SPEF serves every corner. Views that are committed under views/ get a first line
# that names the command.
ELORN_CAL_VIEW_SOURCE ?= $(call elorn_results,elorn_cal)/6_final
ELORN_CAL_VIEW_WORK = $(ELORN_ROOT)/build/elorn_cal/views
ELORN_CAL_VIEWS = $(ELORN_ROOT)/build/views/elorn_cal
elorn_view_note = Generated by make views. Do not edit.
.PHONY: cal-views
cal-views:
	rm -rf $(ELORN_CAL_VIEW_WORK) $(ELORN_CAL_VIEWS)
	mkdir -p $(ELORN_CAL_VIEW_WORK) $(ELORN_CAL_VIEWS)
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    $(call elorn_orfs,elorn_cal) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/write_views.tcl \
	      RUN_LOG_NAME_STEM=elorn_views_$${mode}_$$corner CORNERS=$$corner ELORN_VIEW_MODE=$$mode \
	      ELORN_SDC=$(ELORN_ROOT)/constraints/elorn_cal_$$mode.sdc \
	      ELORN_VIEW_DATABASE=$(abspath $(ELORN_CAL_VIEW_SOURCE)) ELORN_VIEW_DIR=$(ELORN_CAL_VIEW_WORK) || exit 1; \
	  done; \
	  $(call elorn_orfs,elorn_cal) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/elorn_cal_views.tcl \
	    RUN_LOG_NAME_STEM=elorn_views_sdc_$$mode CORNERS='slow typ fast' ELORN_VIEW_MODE=$$mode \
	    ELORN_VIEW_DATABASE=$(abspath $(ELORN_CAL_VIEW_SOURCE)) ELORN_VIEW_DIR=$(ELORN_CAL_VIEW_WORK) || exit 1; \
	done
	for view in elorn_cal.lef elorn_cal_func.sdc elorn_cal_shift.sdc; do \
	  { echo '# $(elorn_view_note)'; cat $(ELORN_CAL_VIEW_WORK)/$$view; } > $(ELORN_CAL_VIEWS)/$$view || exit 1; \
	done
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    view=elorn_cal_$${mode}_$$corner.lib; \
	    { echo '/* $(elorn_view_note) */'; cat $(ELORN_CAL_VIEW_WORK)/$$view; } > $(ELORN_CAL_VIEWS)/$$view || exit 1; \
	  done; \
	done
	cp $(abspath $(ELORN_CAL_VIEW_SOURCE)).v $(ELORN_CAL_VIEWS)/elorn_cal.v
	cp $(abspath $(ELORN_CAL_VIEW_SOURCE)).spef $(ELORN_CAL_VIEWS)/elorn_cal.spef
	cp $(abspath $(ELORN_CAL_VIEW_SOURCE)).gds $(ELORN_CAL_VIEWS)/elorn_cal.gds

# The lane's views for the hand-off, as lane-views wrote them for the top
ELORN_LANE_VIEWS ?= $(ELORN_ROOT)/build/elorn_lane
ELORN_LANE_HANDOFF = $(ELORN_ROOT)/build/views/elorn_lane
.PHONY: lane-handoff-views
lane-handoff-views:
	rm -rf $(ELORN_LANE_HANDOFF)
	mkdir -p $(ELORN_LANE_HANDOFF)
	{ echo '# $(elorn_view_note)'; cat $(ELORN_LANE_VIEWS)/elorn_lane.lef; } > $(ELORN_LANE_HANDOFF)/elorn_lane.lef
	for corner in slow typ fast; do \
	  view=elorn_lane_$$corner.lib; \
	  { echo '/* $(elorn_view_note) */'; cat $(ELORN_LANE_VIEWS)/$$view; } > $(ELORN_LANE_HANDOFF)/$$view || exit 1; \
	done
	cp $(ELORN_LANE_VIEWS)/final.gds $(ELORN_LANE_HANDOFF)/elorn_lane.gds

# Release 1.1: functional ECO on the finished 1.0 top
# The 1.1 sources are the frozen tree with eco/elorn_cal_1.1.patch applied in build/eco/tree. Synthesis of that copy
# names the new registers and is the equivalence reference. The ECO script edits the finished 1.0 database, places
# and routes only what it changed, and writes the routed database of FLOW_VARIANT eco, which the flow's own finish
# then extracts, reports and streams out.
ELORN_ECO_RESULTS = $(ELORN_ROOT)/build/elorn_cal/results/asap7/elorn_cal/eco
ELORN_ECO_START ?= $(call elorn_results,elorn_cal)/6_final
ELORN_ECO_TREE = $(ELORN_ROOT)/build/eco/tree
elorn_eco_orfs = $(call elorn_orfs,elorn_cal) FLOW_VARIANT=eco
.PHONY: eco-tree eco-synth eco-apply eco-final
eco-tree:
	$(ELORN_ROOT)/eco/tree.sh

eco-synth: eco-tree
	$(elorn_eco_orfs) synth \
	  VERILOG_FILES="$(ELORN_ECO_TREE)/rtl/elorn_pkg.sv $(ELORN_ECO_TREE)/rtl/elorn_solver_pkg.sv \
	    $(filter-out %/elorn_pkg.sv %/elorn_solver_pkg.sv %/elorn_clock_gate.sv %/elorn_clock_mux.sv \
	      %/elorn_clock_buffer.sv, $(sort $(wildcard $(ELORN_ECO_TREE)/rtl/*.sv))) \
	    $(ELORN_ROOT)/flow/cells/elorn_clock_gate_asap7.v $(ELORN_ROOT)/flow/cells/elorn_clock_mux_asap7.v \
	    $(ELORN_ROOT)/flow/cells/elorn_clock_buffer_asap7.v"
	mkdir -p $(ELORN_ROOT)/build/eco
	cp $(ELORN_ECO_RESULTS)/1_2_yosys.v $(ELORN_ROOT)/build/eco/synth.v

# Registers whose D cones the ECO takes from the 1.1 netlist: the two new retiming registers, the divider and its
# counter, and the new last-word register of the coefficient port.
# Hold at the coefficient pins on estimated wires, at FF, with room for the routed wires
ELORN_ECO_PORT_HOLD = 30
ELORN_ECO_REGISTERS = u_clocks.retime_first_n$$_DFF_PP0_ u_clocks.smp_run_n$$_DFF_PP0_ \
  u_clocks.phase[0]$$_SDFF_PP0_ u_clocks.phase[1]$$_SDFF_PP0_ u_clocks.half_divided$$_DFF_PP0_ \
  u_clocks.qtr_divided$$_DFF_PP0_ u_coef_port.coef_last$$_SDFF_PN0_
eco-apply: eco-synth
	python3 $(ELORN_ROOT)/eco/cones.py $(ELORN_ROOT)/build/eco/synth.v $(ELORN_ROOT)/build/eco/cones.tcl \
	  $(foreach register,$(ELORN_ECO_REGISTERS),--register '$(register)')
	$(elorn_eco_orfs) run RUN_SCRIPT=$(ELORN_ROOT)/flow/scripts/elorn_cal_eco_function.tcl \
	  RUN_LOG_NAME_STEM=7_eco_function ELORN_ECO_START=$(abspath $(ELORN_ECO_START)) \
	  ELORN_ECO_CONES=$(ELORN_ROOT)/build/eco/cones.tcl CORNERS=fast ELORN_ECO_HOLD_TARGET=$(ELORN_ECO_PORT_HOLD)

eco-final: eco-apply
	rm -f $(ELORN_ECO_RESULTS)/6_*
	$(elorn_eco_orfs) do-finish do-gds
	cp $(ELORN_ECO_RESULTS)/6_final.odb $(ELORN_ROOT)/build/eco/final.odb
	cp $(ELORN_ECO_RESULTS)/6_final.gds $(ELORN_ROOT)/build/eco/final.gds
	cp $(ELORN_ECO_RESULTS)/eco_frozen.toml $(ELORN_ROOT)/signoff/elorn_cal_eco_frozen.toml
	$(call elorn_report,elorn_cal,6_final_eco) FLOW_VARIANT=eco
