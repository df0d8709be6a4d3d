# SXE build

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
DESIGN_JSON ?= design.json
FLOW_WORK   ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sxe/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/sxe/base
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/sxe/base
# The timing ECO writes its own variant, from which the final stages run again
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/sxe/eco
ECO_LOGS     = $(FLOW_WORK)/logs/asap7/sxe/eco
# Margins of the ECO's timing repair, in ps. A route of the whole block moved
# clock arrivals by up to 24 ps in run r18 (hold -28.9 ps at FF after a
# repair with 10 ps of margin), and 20 ps did not cover it in run r19 (hold
# -11.8 ps); with 20 ps the repair added 1,197 hold buffers, most of them in
# the field unit's dense copy-gate area, where the held-wire route then took
# three passes. The held-wire route moves only the changed nets' wires and
# the clock keeps its wires, so the margin only covers those new wires.
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
# The ECO's timing step lifts the leaf buffer of each port register later
# than the window less this many ps after its clock's mean, at SS and at FF
ECO_PORT_MARGIN ?= 15
# and, if not 0, the leaf buffer of each register of clk later than this
# many ps at SS. Run r19's routed base read its latest register at 355.1 ps
# extracted, against the 350 ps cap, and the whole-block route moves the
# clock by a few tens of ps either way (run r18: 400.0 to 375.9 ps).
ECO_LATE_LIFT ?= 340
# The ECO's clock step moves clock pins only if ECO_CLOCK_MOVES is 1 and a
# register of clk ends after this many ps at SS, or a port register lies
# outside the window less 12 ps. The clock stage builds the tree and the ECO
# repairs timing, so by default the step passes the routed base on unchanged:
# its moves gained 3 ps on run r18's tree once routed.
ECO_CLOCK_MOVES ?= 0
ECO_CLOCK_LATE ?= 340
# How the ECO routes: "held" routes only the changed nets in a scratch
# design in which every other net's wires are special wiring, and reads
# their wires back; "changed" routes them in the ECO's own database; both
# fall back to the whole block when their passes leave markers, open nets
# or DRT-1231. "whole" routes every signal net again, as run r17's ECO did.
# "held" is the default: in run r18 the passes on changed nets stopped with
# DRT-1231 on scan enable pins in every pass, and in run r19 the route of the
# whole block took the routed base's passing setup, hold, slew and port
# window to misses of the same order as the repair's margins.
ECO_ROUTE ?= held
# Search-and-repair iterations of the ECO's first detailed route passes;
# nets named by the markers left after them are released and routed again
ECO_ROUTE_ITERATIONS ?= 4
# Slew and capacitance margin of the ECO's design repair, in percent of the
# limits. It is judged on the base's wires; in run r18 a route of the whole
# block left 21 pins over the limit after a repair with 10%.
ECO_SLEW_MARGIN ?= 10
# The buffer that the ECO puts behind a scan flop whose net misses the slew
# limit
ECO_SLEW_CELL ?= BUFx4f_ASAP7_75t_L
# The held-wire route runs the router's own check on the whole database
# after a clean pass, and with more than one check routes the nets of its
# markers again before the next. The scratch route passes over
# corner-to-corner spacing between its new wires' min-area patches and held
# wires; on run r19 such routes went from 291 markers only to 255, so the
# default reports the markers and leaves them to sign-off.
ECO_CHECK_ROUNDS ?= 1
# After the last check, the nets of its markers are routed in the ECO's own
# database, where every other wire is a regular wire, with this many
# detailed-route iterations (0: not done). On run r19's final layout five
# took them from 270 markers to 4 in about 32 minutes. On run r20's layout
# the third iteration stopped on DRT-1231 at a scan input of a net that kept
# its wires, in both timing rounds and again with that net released (a
# different scan input), while the first two ran through and left 357
# violations of the router's own count, so two are run.
ECO_MARKED_ITERATIONS ?= 2
# Final results that views and measurements read: the ECO's once it has run
FINAL_RESULTS ?= $(if $(wildcard $(ECO_RESULTS)/6_final.odb),$(ECO_RESULTS),$(FLOW_RESULTS))

# The platform rewrites DONT_USE_CELLS after the design settings are read, so
# the list travels on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = scripts/restamp.sh && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	SXE_DESIGN_JSON=$(DESIGN_JSON) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all synth floorplan gpl place cts route final eco eco-vt views clock-report clock-trial route-trial signoff check-gpl floorplan-check place-timing picture clean-flow

all: place

# Flow stages

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Global placement only, with its gate, for CI
gpl:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-gpl

place: gpl
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# Fill, final database, DEF, netlist, parasitics and GDS
final: route
	$(ORFS) finish

# ECO on the routed database in two steps: clock (moves clock pins only if the
# routed layout misses the insertion cap or the port window, else passes the
# base on) and timing. Each routes again only the nets that it changes. Then
# fill, final report and GDS again as variant eco. Each part is built again
# only when one of its inputs changed.
eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds
	grep '^final: \|^eco ' $(FLOW_WORK)/logs/asap7/sxe/*/6_report.log $(FLOW_LOGS)/eco_clock_*.log $(FLOW_LOGS)/eco_timing_*.log
	grep 'FLW-099[014678]' $(FLOW_LOGS)/eco_clock_*.log $(FLOW_LOGS)/eco_timing_*.log

ECO_ARGS = SXE_ECO_RESULTS=$(abspath $(ECO_RESULTS)) SXE_ECO_BASE_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	SXE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SXE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	SXE_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) SXE_ECO_SLEW_CELL=$(ECO_SLEW_CELL) \
	SXE_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) SXE_ECO_CLOCK_LATE=$(ECO_CLOCK_LATE) \
	SXE_ECO_ROUTE=$(ECO_ROUTE) SXE_ECO_CLOCK_MOVES=$(ECO_CLOCK_MOVES) SXE_ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) SXE_ECO_LATE_LIFT=$(ECO_LATE_LIFT) \
	SXE_ECO_CHECK_ROUNDS=$(ECO_CHECK_ROUNDS) SXE_ECO_MARKED_ITERATIONS=$(ECO_MARKED_ITERATIONS)

# The clock step runs again on its own result, up to ECO_CLOCK_ROUNDS times,
# until it finds nothing to move, since the moved pins' wires are judged only
# once routed
ECO_CLOCK_ROUNDS ?= 2

$(ECO_RESULTS)/eco_clock.odb: $(FLOW_RESULTS)/6_final.spef flow/eco.tcl flow/eco_hold.py flow/eco_scratch.tcl flow/eco_marked.tcl flow/port_clock.tcl flow/final_prepare.tcl
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/eco_clock.odb
	for round in $$(seq 1 $(ECO_CLOCK_ROUNDS)); do \
		$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_clock_$$round SXE_ECO_STEP=clock \
			SXE_ECO_CLOCK_ROUND=$$round $(ECO_ARGS) || exit 1; \
		tail -n 1 $(FLOW_LOGS)/eco_clock_$$round.log | grep -qx 'eco clock: done' || \
			{ echo "eco clock step failed, see $(FLOW_LOGS)/eco_clock_$$round.log"; rm -f $@; exit 1; }; \
		grep -qx 'eco clock: closed' $(FLOW_LOGS)/eco_clock_$$round.log && break; \
	done

# The timing step runs again on its own result, up to ECO_TIMING_ROUNDS
# times, until setup, hold, slew and the port window are met: each round's
# repair leaves room for the wires that its route adds, and a later round
# repairs what the route still took away
ECO_TIMING_ROUNDS ?= 2

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_clock.odb
	rm -f $@ $(FLOW_LOGS)/eco_timing_*.log $(ECO_RESULTS)/eco_changed_timing_*.txt
	for round in $$(seq 1 $(ECO_TIMING_ROUNDS)); do \
		$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_timing_$$round SXE_ECO_STEP=timing \
			SXE_ECO_TIMING_ROUND=$$round $(ECO_ARGS) || { rm -f $@; exit 1; }; \
		tail -n 1 $(FLOW_LOGS)/eco_timing_$$round.log | grep -qx 'eco timing: done' || \
			{ echo "eco timing step failed, see $(FLOW_LOGS)/eco_timing_$$round.log"; rm -f $@; exit 1; }; \
		grep -qx 'eco timing: closed' $(FLOW_LOGS)/eco_timing_$$round.log && break; \
	done

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb flow/final_prepare.tcl flow/final_timing.tcl
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

# Threshold-voltage ECO on the routed base: cells on paths that miss setup at
# SS by less than ECO_VT_MARGIN ps move to a faster threshold voltage of the
# same footprint, so no wire changes, unless fast-corner hold would fall
# under ECO_VT_HOLD_FLOOR ps. It writes the eco variant only when it swaps a
# cell. Run r27's routed base missed setup at SS by 0.9 ps on one port path
# (s_axis_field_tuser to the field port's ready register).
ECO_VT_MARGIN ?= 3
ECO_VT_HOLD_FLOOR ?= 5

eco-vt: final
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_final.*
	$(ORFS) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt SXE_ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
		SXE_ECO_BASE_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) SXE_ECO_VT_MARGIN=$(ECO_VT_MARGIN) \
		SXE_ECO_VT_HOLD_FLOOR=$(ECO_VT_HOLD_FLOOR)
	tail -n 1 $(FLOW_LOGS)/eco_vt.log | grep -qx 'eco vt: done' || \
		{ echo "eco vt failed, see $(FLOW_LOGS)/eco_vt.log"; exit 1; }
	grep 'FLW-095[0-3]' $(FLOW_LOGS)/eco_vt.log
	if [ -f $(ECO_RESULTS)/5_route.odb ]; then $(ORFS) FLOW_VARIANT=eco do-finish do-gds; fi

# Hand-off views
# The kit has one extraction model, so one SPEF serves every corner. The
# typical corner is not one of the flow's, so its Liberty list is named here
# and expanded by the ORFS make.
VIEWS ?= build/views
VIEWS_COMMITTED = sxe.lef sxe_slow.lib sxe_typical.lib sxe_fast.lib

views: final
	@mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/sxe.gds
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/sxe.spef
	for corner in slow typical fast; do \
		$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
			TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
			SXE_VIEWS=$(VIEWS) SXE_VIEWS_RESULTS=$(FINAL_RESULTS) || exit 1; \
		tail -n 1 $(FLOW_LOGS)/views_$$corner.log | grep -qx "views: $$corner done" || \
			{ echo "views failed at the $$corner corner, see $(FLOW_LOGS)/views_$$corner.log"; exit 1; }; \
	done
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=flow/views_constraints.tcl RUN_LOG_NAME_STEM=views_$$mode CORNERS="slow fast" \
			SXE_VIEWS_MODE=$$mode SXE_VIEWS=$(VIEWS) SXE_VIEWS_RESULTS=$(FINAL_RESULTS) || exit 1; \
		tail -n 1 $(FLOW_LOGS)/views_$$mode.log | grep -qx "views: $$mode done" || \
			{ echo "views failed in $$mode mode, see $(FLOW_LOGS)/views_$$mode.log"; exit 1; }; \
	done
	$(PYTHON) scripts/check_views.py $(VIEWS)
	$(PYTHON) scripts/check_views.py --self-test $(VIEWS)
	ls -l $(VIEWS)

# Refresh the committed abstract and timing models from checked views
.PHONY: views-commit

views-commit:
	$(PYTHON) scripts/check_views.py $(VIEWS)
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) views/

# Clock insertion and skew on the final layout, each mode at each corner
CLOCK_CAPS ?= clk 350 ctl_clk 420

clock-report:
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$${mode}_$$corner \
				CORNERS=$$corner SXE_CLOCK_MODE=$$mode SXE_CLOCK_CAPS="$(CLOCK_CAPS)" \
				SXE_CLOCK_DB=$(FINAL_RESULTS)/6_final.odb SXE_CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef \
				| grep '^clock report:\|^FAIL'; \
			tail -n 1 $(FLOW_LOGS)/clock_report_$${mode}_$$corner.log | grep -qx 'clock report: PASS' || status=1; \
		done; \
	done; \
	[ $$status -eq 0 ] || echo "clock report failed, see $(FLOW_LOGS)/clock_report_*.log"; \
	exit $$status

# Clock tree trial on the placed database, with the flow's settings unless
# SXE_TRIAL_ARGS, SXE_CLOCK_GATE_CELL or SXE_TRIAL_ROOT say otherwise
TRIAL_NAME ?= flow
TRIAL_DB   ?= $(FLOW_RESULTS)/3_place.odb

clock-trial:
	$(ORFS) run RUN_SCRIPT=scripts/clock_trial.tcl RUN_LOG_NAME_STEM=clock_trial_$(TRIAL_NAME) \
		SXE_TRIAL_DB=$(abspath $(TRIAL_DB)) | grep '^clock trial:'

# Global route trial on the clock tree database, with the layer adjustments
# in TRIAL_ADJUST, counting register clock pins over 60 ps of slew
TRIAL_ADJUST ?= M2 0.25

route-trial:
	$(ORFS) run RUN_SCRIPT=scripts/route_trial.tcl RUN_LOG_NAME_STEM=route_trial \
		SXE_TRIAL_ADJUST="$(TRIAL_ADJUST)" | grep '^route trial:'

# Rebuild from the sources through GDS and judge the result. SIGNOFF_FLAGS
# passes options to the signoff run, such as --record. Every step runs,
# and the target fails if any of them failed. From a clean checkout every
# stage is built; in a kept build folder a stage is built again when the
# content of one of its inputs has changed (scripts/restamp.sh).
# By default the threshold-voltage ECO runs on the routed base (make
# eco-vt) and its layout is judged, or the base when it swaps nothing;
# ECO=1 runs the timing ECO instead (make eco), and ECO=0 judges the base.
ECO ?= vt

signoff:
	$(MAKE) --no-print-directory final FLOW_WORK=$(FLOW_WORK)
	@status=0; \
	if [ "$(ECO)" = 1 ]; then $(MAKE) --no-print-directory eco FLOW_WORK=$(FLOW_WORK) || status=1; \
	elif [ "$(ECO)" = vt ]; then $(MAKE) --no-print-directory eco-vt FLOW_WORK=$(FLOW_WORK) || status=1; \
	else echo "make signoff: ECO=0, no ECO runs"; fi; \
	variant=base; [ -f $(ECO_RESULTS)/6_final.odb ] && variant=eco; \
	$(MAKE) --no-print-directory views FLOW_WORK=$(FLOW_WORK) || status=1; \
	echo "make signoff: judging the $$variant variant"; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) -D variant=$$variant -D views=$(VIEWS) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/sxe || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_WORK=$(FLOW_WORK) || status=1; \
	$(MAKE) --no-print-directory x-check || status=1; \
	$(MAKE) --no-print-directory scan-check FLOW_WORK=$(FLOW_WORK) || status=1; \
	$(MAKE) --no-print-directory cell-check FLOW_WORK=$(FLOW_WORK) || status=1; \
	$(MAKE) --no-print-directory power-check FLOW_WORK=$(FLOW_WORK) || status=1; \
	$(MAKE) --no-print-directory floorplan-check FLOW_WORK=$(FLOW_WORK) || status=1; \
	[ $$status -eq 0 ] && echo "make signoff: PASS" || echo "make signoff: FAIL"; \
	exit $$status

# Checks

# The gate's verdict is its last line, because ORFS's run target pipes the
# session through tee and loses its exit status.
check-gpl:
	@for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=flow/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl_$$mode SXE_GATE_MODE=$$mode || exit 1; \
		tail -n 1 $(FLOW_LOGS)/check_gpl_$$mode.log | grep -qx 'gpl check: PASS' || \
			{ echo "gpl check failed in $$mode mode, see $(FLOW_LOGS)/check_gpl_$$mode.log"; exit 1; }; \
	done

# Judge the newest placed database: after detailed placement if that ran last,
# else after global placement
FLOORPLAN_DB ?= $(shell ls -t $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_3_place_gp.odb 2>/dev/null | head -n 1)

floorplan-check:
	@mkdir -p $(FLOW_REPORTS)
	SXE_CHECK_DB=$(FLOORPLAN_DB) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_REPORTS)/check_floorplan.log scripts/check_floorplan.tcl
	@tail -n 1 $(FLOW_REPORTS)/check_floorplan.log | grep -qx 'floorplan check: PASS' || \
		{ echo "floorplan check failed, see $(FLOW_REPORTS)/check_floorplan.log"; exit 1; }

place-timing:
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_256x34.lef

picture:
	$(ORFS) run RUN_SCRIPT=flow/layout_def.tcl RUN_LOG_NAME_STEM=layout_def
	klayout -zz -r scripts/layout_picture.py -rd design=$(FLOW_RESULTS)/3_place.def \
		-rd lefs="$(PICTURE_LEFS)" -rd out=$(FLOW_WORK)/sxe_place.png

# The same picture of the final layout's cells
final-picture:
	klayout -zz -r scripts/layout_picture.py -rd design=$(FINAL_RESULTS)/6_final.def \
		-rd lefs="$(PICTURE_LEFS)" -rd out=$(FLOW_WORK)/sxe_final.png

clean-flow:
	rm -rf $(FLOW_WORK)

# Bench, model and test targets

PYTHON        ?= python3
SIGNOFF_CONFIG = signoff/sxe.toml
PLACED_ODB     = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: ci model-test cases cases-check function field-unit-test early x-check

# The landing checks, with a closing count
ci:
	scripts/ci.sh

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check > build/cases-check.log
	diff -r tests/cases build/cases-check

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

field-unit-test:
	scripts/run_field_unit_tb.sh

# Constraints and taps on the globally placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES) --out build/signoff/early

x-check:
	scripts/run_x_check.sh

# Project measurements

# Judge the final layout once it exists, else the placed database. Without a
# SPEF the power figures rest on a placement estimate.
MEASURE_DB ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
POWER_SPEF ?= $(wildcard $(FINAL_RESULTS)/6_final.spef)

.PHONY: scan-check cell-check power-check

scan-check:
	scripts/scan_check.sh $(MEASURE_DB) build/measure/scan

cell-check:
	scripts/cell_check.sh $(MEASURE_DB)

power-check:
	scripts/power_check.sh $(MEASURE_DB) "$(POWER_SPEF)" $(or $(POWER_WORK),build/measure/power)

# Padding chains above the clock gates of a database after the clock tree
PADDING_DB ?= $(FLOW_RESULTS)/4_cts.odb

.PHONY: padding-report

padding-report:
	SXE_PADDING_DB=$(PADDING_DB) openroad -no_init -no_splash -exit scripts/padding_report.tcl
