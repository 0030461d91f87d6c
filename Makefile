# emporia_eq build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Cores of the sign-off command in make signoff, which runs beside the project's own checks
SIGNOFF_JOBS ?= 8
LANES ?= 2
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/emporia_eq/base
LOGS := $(WORK_HOME)/logs/asap7/emporia_eq/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include flow/config.mk

# The platform bars SDF* and ICG*, which the RTL and the scan swap need. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) LANES=$(LANES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place ci-flow check-constraints check-floorplan \
	check-floorplan-fails clean-flow

# The outline is derived from every new netlist, and the floorplan stages read it.
synth:
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=1_outline \
	  OUTLINE=$(WORK_HOME)/outline.mk

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory check-constraints check-floorplan

# Every mode's constraints on the placed database: no unconstrained endpoint and no
# name that matches nothing
CHECK_ODB ?= $(RESULTS)/3_place.odb
check-constraints:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_func MODE=func ODB=$(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_shift MODE=shift ODB=$(CHECK_ODB)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  ODB=$(CHECK_ODB)

# The floorplan check must reject a database with a rotated SRAM, a cell in the PLL halo
# and a tone pin on the east edge.
check-floorplan-fails:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=3_bad_floorplan ODB=$(CHECK_ODB) \
	  OUT=$(WORK_HOME)/bad_floorplan.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_bad_floorplan \
	  ODB=$(WORK_HOME)/bad_floorplan.odb

# Clock tree on the placed design, and the project's clock figures at every corner and mode
cts: place
	$(ORFS) cts

CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
# Extracted parasitics for each corner, with CORNER in the path (placement estimates if empty)
CLOCK_SPEF ?=
CLOCK_LOGS ?= $(WORK_HOME)
.PHONY: cts clock-report
clock-report:
	@mkdir -p $(CLOCK_LOGS); status=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  log=$(CLOCK_LOGS)/clock_$${corner}_$${mode}.log; \
	  CORNER=$$corner MODE=$$mode ODB=$(CLOCK_ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SPEF=$$(echo "$(CLOCK_SPEF)" | sed "s/CORNER/$$corner/") \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_report.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -E "^(clock-report|sinks|insertion|skew|register|sram|clock_slew|clock_output|FAIL|ERROR)" $$log; \
	  if ! grep -q "^clock-report PASS" $$log; then \
	    status=1; \
	    grep -q "^clock-report FAIL" $$log || echo "ERROR clock-report ($$corner $$mode) ended without a result, see $$log"; \
	  fi; \
	done; done; exit $$status

# Routing, then the final database, its GDS and the final report
.PHONY: route gds
route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# Parasitics of a routed database for the ECO stage (one SPEF serves every corner)
SPEF_ODB ?= $(RESULTS)/6_final.odb
SPEF_OUT ?= $(WORK_HOME)/eco/6_final.spef
.PHONY: spef
spef:
	mkdir -p $(dir $(SPEF_OUT))
	ODB=$(abspath $(SPEF_ODB)) SPEF=$(abspath $(SPEF_OUT)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/extract.tcl \
	  > $(basename $(SPEF_OUT)).log 2>&1 || { tail -5 $(basename $(SPEF_OUT)).log; exit 1; }

# The ECO stage on the routed database, then the flow's final report and GDS of its result
# as the flow variant eco. The stage runs ECO_PASSES times, each pass on the routed
# database of the one before and a fresh extraction of it: the repair judges the nets it
# changes on placement estimates, which the route then moves. On ninth-route's routed
# database (-91.4 ps at SS) the first pass read -36.1 ps on its estimates and -70.5 ps
# routed, the second -35.9 and -45.1 ps, and a third -38.5 ps on its estimates, 6.4 ps
# more. The two-pass database failed sign-off's rtl check, which the one-pass database
# passes, and its clock report was worse (runs/ninth-route.rst), so one pass is the
# default until a whole run with two passes shows neither.
ECO_RESULTS := $(WORK_HOME)/results/asap7/emporia_eq/eco
ECO_PASSES ?= 1
.PHONY: eco-final
eco-final:
	$(MAKE) --no-print-directory spef SPEF_ODB=$(RESULTS)/6_final.odb SPEF_OUT=$(WORK_HOME)/eco/6_final.spef
	$(MAKE) --no-print-directory eco ECO_ODB=$(RESULTS)/6_final.odb ECO_SPEF=$(WORK_HOME)/eco/6_final.spef \
	  ECO_OUT=$(WORK_HOME)/eco/6_eco.odb
	@set -e; last=$(WORK_HOME)/eco/6_eco; \
	for pass in $$(seq 2 $(ECO_PASSES)); do \
	  echo "eco pass $$pass of $(ECO_PASSES) on $$last.odb"; \
	  $(MAKE) --no-print-directory spef SPEF_ODB=$$last.odb SPEF_OUT=$$last.spef; \
	  $(MAKE) --no-print-directory eco ECO_ODB=$$last.odb ECO_SPEF=$$last.spef \
	    ECO_OUT=$(WORK_HOME)/eco/6_eco_$$pass.odb; \
	  last=$(WORK_HOME)/eco/6_eco_$$pass; \
	done; \
	mkdir -p $(ECO_RESULTS); \
	cp $$last.odb $(ECO_RESULTS)/6_1_fill.odb; \
	cp $$last.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/bumps.csv $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Whole sign-off: the flow to GDS, the ECO stage, the sign-off command in both modes and
# every corner on the ECO's database, and the project's own scripts beside it. Every part
# runs, and any failure fails the target.
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
.PHONY: signoff signoff-checks
signoff: gds
	$(MAKE) --no-print-directory eco-final
	@status=0; \
	( signoff run signoff/emporia_eq.toml -D variant=eco -j $(SIGNOFF_JOBS) --record > $(WORK_HOME)/signoff_run.log 2>&1; \
	  echo $$? > $(WORK_HOME)/signoff_run.status ) & \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	wait; tail -3 $(WORK_HOME)/signoff_run.log; \
	test "$$(cat $(WORK_HOME)/signoff_run.status)" = 0 || status=1; \
	exit $$status

# The project's own scripts on the final database, which run beside the sign-off command
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory views VIEWS_ODB=$(FINAL_ODB) VIEWS_GDS=$(ECO_RESULTS)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FINAL_ODB) \
	  CLOCK_SPEF=$(CURDIR)/$(VIEWS)/emporia_eq_CORNER.spef || status=1; \
	ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash scripts/slvt_share.tcl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory reset-four-state || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FINAL_ODB) || status=1; \
	exit $$status

# CI takes the flow through global placement, legalizes a copy, stitches the chains on it
# and checks it. The resizer after it has taken from 7 to over 30 minutes at this size.
CI_ODB := $(WORK_HOME)/3_3_place_gp_stitched.odb
ci-flow: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	ODB=$(RESULTS)/3_3_place_gp.odb OUT=$(WORK_HOME)/3_3_place_gp_legal.odb \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/ci_legalize.tcl \
	  > $(WORK_HOME)/3_3_legalize.log 2>&1 || { tail -5 $(WORK_HOME)/3_3_legalize.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_3_scan_stitch \
	  ODB=$(WORK_HOME)/3_3_place_gp_legal.odb OUT=$(CI_ODB) SCAN_REPORT=$(WORK_HOME)/3_3_scan_chains.rpt
	$(MAKE) --no-print-directory check-constraints check-floorplan CHECK_ODB=$(CI_ODB)

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(WORK_HOME)/outline.mk

# Model, cases and checks

.PHONY: cases test-model check one-lane

cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q model

# The top-level testbench at LANES = 1, which sign-off does not build
one-lane:
	python3 tests/one_lane/one_lane.py --work build/one_lane

# The test command of a landing
check:
	scripts/ci_checks.sh

# Layout picture of the placed database (doc/images/placed.png)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef views/bbpll.lef

# Routed layout picture (doc/images/routed.png), scaled from the flow's final report image
.PHONY: picture-routed
PICTURE_VARIANT ?= eco
PICTURE_OUT ?= doc/images/routed.png
picture-routed:
	convert $(WORK_HOME)/reports/asap7/emporia_eq/$(PICTURE_VARIANT)/final_all.webp.png -resize 900x -strip -colors 64 $(PICTURE_OUT)

# Placement by unit (scripts/unit_map.tcl), two pixels a micron
.PHONY: unit-map
UNIT_MAP_ODB ?= $(RESULTS)/3_place.odb
UNIT_MAP_OUT ?= doc/images/units.png
unit-map:
	ODB=$(abspath $(UNIT_MAP_ODB)) OUT=$(WORK_HOME)/unit_map.ppm openroad -exit -no_init -no_splash scripts/unit_map.tcl
	convert $(WORK_HOME)/unit_map.ppm -scale 200% -strip $(UNIT_MAP_OUT)

.PHONY: picture
picture:
	ODB=$(RESULTS)/3_place.odb DEF=$(WORK_HOME)/placed.def openroad -exit -no_init -no_splash scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(WORK_HOME)/placed.def -rd lefs="$(LEFS)" -rd out=doc/images/placed.png

# Four-state reset simulation (Icarus)
RESET_BUILD ?= build/reset_four_state

.PHONY: reset-four-state reset-four-state-fails

reset-four-state:
	python3 scripts/reset_four_state.py --build $(RESET_BUILD) --lanes $(LANES)

# The check must fail on clock gates that the core reset does not open. Exit status 1 is
# a failed check, so a setup error (2) or a time-out (3) does not pass here.
reset-four-state-fails:
	python3 scripts/reset_four_state.py --build $(RESET_BUILD)-bad --lanes $(LANES) --gate-without-reset; \
	  test $$? -eq 1

# Scan shift through every chain of the placed database, then the exit from test mode
.PHONY: scan-shift
SCAN_ODB ?= $(RESULTS)/3_place.odb
scan-shift:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py --odb $(SCAN_ODB) \
	  --chains $(WORK_HOME)/reports/asap7/emporia_eq/base/3_scan_chains.rpt --work $(WORK_HOME)/scan_shift

# Hand-off views
include flow/handoff.mk
include flow/eco.mk
include tests/mutants/mutants.mk
include tests/clock/clock.mk

# Cell area in the channels between facing SRAM columns, and detours and timing at global
# routing (runs/sixth-route.rst)
PROBE_ODB ?= $(RESULTS)/3_place.odb
.PHONY: channel-occupancy route-probe
channel-occupancy:
	ODB=$(abspath $(PROBE_ODB)) openroad -exit -no_init -no_splash -threads 1 scripts/channel_occupancy.tcl

# A routed database is timed with its SPEF (make spef) in place of the global routes.
PROBE_ROUTE_ODB ?= $(RESULTS)/5_1_grt.odb
PROBE_SDC ?= $(RESULTS)/5_1_grt.sdc
PROBE_SPEF ?=
route-probe:
	ODB=$(abspath $(PROBE_ROUTE_ODB)) SDC=$(abspath $(PROBE_SDC)) SPEF=$(PROBE_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash -threads 2 scripts/route_probe.tcl
