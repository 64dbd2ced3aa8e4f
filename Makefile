# nbr_table implementation flow
# A stage reruns when the content of its inputs or its settings changed (scripts/flow_stamp.py), never on dates.

TOP := nbr_table
SHELL := bash
THREADS ?= 8
VT ?= LVT RVT SLVT
# The block is built for the 1.33 GHz grade and signed off at both grades.
CLOCK_PERIOD ?= 750
SDC_STEM ?= constraints/$(TOP)_fast
PLACE_DENSITY ?= 0.6

KIT_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell $(PYTHON) scripts/flow_design.py $(DESIGN_JSON) files)
RTL_INCLUDES ?= $(shell $(PYTHON) scripts/flow_design.py $(DESIGN_JSON) inc)
RTL_DEFINES ?= $(shell $(PYTHON) scripts/flow_design.py $(DESIGN_JSON) defines)

DB_DIR ?= build/$(TOP)
WORK_DIR ?= build/flow
STAMPS := $(WORK_DIR)/stamps
LOGS := $(WORK_DIR)/logs

export TOP THREADS KIT_DIR VT CLOCK_PERIOD SDC_STEM PLACE_DENSITY RTL_FILES RTL_INCLUDES RTL_DEFINES DB_DIR WORK_DIR
export QT_QPA_PLATFORM := offscreen

STAMP := $(PYTHON) scripts/flow_stamp.py
RUN_OPENROAD := $(OPENROAD) -no_init -no_splash -exit
SESSION := flow/kit.tcl flow/setup.tcl $(SDC_STEM)_func.sdc $(SDC_STEM)_shift.sdc
SETTINGS := "VT=$(VT)"

.PHONY: synth floorplan global_place place cts route eco finish views images ci-flow signoff clean-flow

# Synthesis
synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, $(DESIGN_JSON) lists none"; exit 1; }
	$(STAMP) $(STAMPS)/synth --log $(LOGS)/synth.log \
	  --inputs $(RTL_FILES) flow/kit.tcl flow/synth.tcl \
	  --settings $(SETTINGS) "CLOCK_PERIOD=$(CLOCK_PERIOD)" "RTL_INCLUDES=$(RTL_INCLUDES)" "RTL_DEFINES=$(RTL_DEFINES)" \
	  --outputs $(DB_DIR)/synth.v $(WORK_DIR)/synth/stat.json \
	  -- $(YOSYS) -c flow/synth.tcl
	$(PYTHON) scripts/flow_synth_report.py $(WORK_DIR)/synth/stat.json --output $(WORK_DIR)/synth/area.txt \
	  --macro-lefs $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef

# Floorplan, scan flops, macros, pins, taps and power grid
floorplan: synth
	$(STAMP) $(STAMPS)/floorplan --log $(LOGS)/floorplan.log \
	  --inputs $(DB_DIR)/synth.v $(SESSION) flow/floorplan.tcl flow/scan.tcl \
	    flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(DB_DIR)/floorplan.odb \
	  -- $(RUN_OPENROAD) flow/floorplan.tcl

# Global placement and scan chains
global_place: floorplan
	$(STAMP) $(STAMPS)/global_place --log $(LOGS)/global_place.log \
	  --inputs $(DB_DIR)/floorplan.odb $(SESSION) flow/global_place.tcl flow/spares.tcl flow/scan.tcl \
	  --settings $(SETTINGS) "PLACE_DENSITY=$(PLACE_DENSITY)" \
	  --outputs $(DB_DIR)/global_place.odb \
	  -- $(RUN_OPENROAD) flow/global_place.tcl

# Port buffers, repair and detailed placement
place: global_place
	$(STAMP) $(STAMPS)/place --log $(LOGS)/place.log \
	  --inputs $(DB_DIR)/global_place.odb $(SESSION) flow/place.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(DB_DIR)/place.odb \
	  -- $(RUN_OPENROAD) flow/place.tcl

# Clock tree and timing repair at both corners
cts: place
	$(STAMP) $(STAMPS)/cts --log $(LOGS)/cts.log \
	  --inputs $(DB_DIR)/place.odb $(SESSION) flow/clock.tcl flow/clock_balance.tcl flow/scan.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(DB_DIR)/cts.odb \
	  -- $(RUN_OPENROAD) flow/clock.tcl

# Global and detailed routing
route: cts
	$(STAMP) $(STAMPS)/route --log $(LOGS)/route.log \
	  --inputs $(DB_DIR)/cts.odb $(SESSION) flow/route.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(DB_DIR)/route.odb \
	  -- $(RUN_OPENROAD) flow/route.tcl

# Timing ECO on extracted parasitics: threshold-voltage swaps, which keep every wire, for hold at FF and then for
# setup at SS, one corner a session, each guarded by the other corner's slack
ECO_SLACK := $(RUN_OPENROAD) flow/eco_slack.tcl
eco: route
	$(STAMP) $(STAMPS)/extract --log $(LOGS)/extract.log \
	  --inputs $(DB_DIR)/route.odb $(SESSION) flow/extract.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(WORK_DIR)/eco/route.spef \
	  -- $(RUN_OPENROAD) flow/extract.tcl
	$(STAMP) $(STAMPS)/eco_slack_route --log $(LOGS)/eco_slack_route.log \
	  --inputs $(DB_DIR)/route.odb $(WORK_DIR)/eco/route.spef $(SESSION) flow/eco_slack.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(WORK_DIR)/eco/route_slow.slack \
	  -- env ECO_STAGE=route ECO_CORNER=slow $(ECO_SLACK)
	$(STAMP) $(STAMPS)/eco_hold --log $(LOGS)/eco_hold.log \
	  --inputs $(DB_DIR)/route.odb $(WORK_DIR)/eco/route.spef $(WORK_DIR)/eco/route_slow.slack $(SESSION) \
	    flow/eco_hold.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(DB_DIR)/eco_hold.odb \
	  -- $(RUN_OPENROAD) flow/eco_hold.tcl
	$(STAMP) $(STAMPS)/eco_slack_hold --log $(LOGS)/eco_slack_hold.log \
	  --inputs $(DB_DIR)/eco_hold.odb $(WORK_DIR)/eco/route.spef $(SESSION) flow/eco_slack.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(WORK_DIR)/eco/eco_hold_fast.slack \
	  -- env ECO_STAGE=eco_hold ECO_CORNER=fast $(ECO_SLACK)
	$(STAMP) $(STAMPS)/eco --log $(LOGS)/eco.log \
	  --inputs $(DB_DIR)/eco_hold.odb $(WORK_DIR)/eco/route.spef $(WORK_DIR)/eco/eco_hold_fast.slack $(SESSION) \
	    flow/eco.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(DB_DIR)/eco.odb \
	  -- $(RUN_OPENROAD) flow/eco.tcl

# Fill, final database and GDS
finish: eco
	$(STAMP) $(STAMPS)/finish --log $(LOGS)/finish.log \
	  --inputs $(DB_DIR)/eco.odb $(SESSION) flow/finish.tcl \
	  --settings $(SETTINGS) \
	  --outputs $(DB_DIR)/final.odb $(DB_DIR)/final.def $(DB_DIR)/final.v \
	  -- $(RUN_OPENROAD) flow/finish.tcl
	$(STAMP) $(STAMPS)/gds --log $(LOGS)/gds.log \
	  --inputs $(DB_DIR)/final.def flow/kit.tcl scripts/flow_gds.py \
	  --settings $(SETTINGS) \
	  --outputs $(DB_DIR)/final.gds \
	  -- $(KLAYOUT) -zz -r scripts/flow_gds.py -rd def_file=$(DB_DIR)/final.def -rd gds_file=$(DB_DIR)/final.gds -rd "vt=$(VT)"
	$(MAKE) --no-print-directory images IMAGE_STAGES=final

# Hand-off views: the GDS, one session per corner for the timing models and one per mode and grade for the SDC
# The slow session goes first, because it extracts the SPEF that the other sessions read. Each corner's session
# times the block flat for the model's tables, and scripts/timing_model.py writes its pair of Liberty files.
VIEWS := $(DB_DIR)/views
VIEW_MODES := func shift
# The SDC of each mode is written for both grades, 1.33 GHz (nbr_table_fast_*.sdc) and 1.2 GHz (nbr_table_*.sdc).
VIEW_GRADES := constraints/$(TOP)_fast constraints/$(TOP)
views: finish
	$(MAKE) --no-print-directory write-views

.PHONY: write-views
write-views:
	$(STAMP) $(STAMPS)/views_gds --log $(LOGS)/views_gds.log \
	  --inputs $(DB_DIR)/final.gds \
	  --outputs $(VIEWS)/$(TOP).gds \
	  -- install -D -m 644 $(DB_DIR)/final.gds $(VIEWS)/$(TOP).gds
	$(STAMP) $(STAMPS)/views_slow --log $(LOGS)/views_slow.log \
	  --inputs $(DB_DIR)/final.odb $(SESSION) flow/views.tcl flow/model_tables.tcl \
	  --settings $(SETTINGS) "VIEW_CORNER=slow" \
	  --outputs $(WORK_DIR)/views/model_slow.tsv $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
	  -- env VIEW_CORNER=slow $(RUN_OPENROAD) flow/views.tcl
	$(foreach corner,typical fast,$(STAMP) $(STAMPS)/views_$(corner) --log $(LOGS)/views_$(corner).log \
	  --inputs $(DB_DIR)/final.odb $(VIEWS)/$(TOP).spef $(SESSION) flow/views.tcl flow/model_tables.tcl \
	  --settings $(SETTINGS) "VIEW_CORNER=$(corner)" \
	  --outputs $(WORK_DIR)/views/model_$(corner).tsv \
	  -- env VIEW_CORNER=$(corner) $(RUN_OPENROAD) flow/views.tcl &&) true
	$(foreach corner,slow typical fast,$(STAMP) $(STAMPS)/views_lib_$(corner) --log $(LOGS)/views_lib_$(corner).log \
	  --inputs $(WORK_DIR)/views/model_$(corner).tsv scripts/timing_model.py \
	  --outputs $(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner)_early.lib \
	  -- $(PYTHON) scripts/timing_model.py $(WORK_DIR)/views/model_$(corner).tsv $(corner) \
	    --late $(VIEWS)/$(TOP)_$(corner).lib --early $(VIEWS)/$(TOP)_$(corner)_early.lib &&) true
	$(foreach stem,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(STAMP) $(STAMPS)/views_$(notdir $(stem))_$(mode) \
	  --log $(LOGS)/views_$(notdir $(stem))_$(mode).log \
	  --inputs $(DB_DIR)/final.odb $(VIEWS)/$(TOP).spef $(SESSION) $(stem)_$(mode).sdc flow/views.tcl \
	  --settings $(SETTINGS) "VIEW_MODE=$(mode)" \
	  --outputs $(VIEWS)/$(notdir $(stem))_$(mode).sdc \
	  -- env SDC_STEM=$(stem) VIEW_MODE=$(mode) $(RUN_OPENROAD) flow/views.tcl &&)) true

# Read-back of the hand-off views at SS and FF, each followed by the flat analysis with the same budgets, and the pin
# order file from the final database
.PHONY: view-readback pin-order liberty-summary
view-readback:
	mkdir -p $(WORK_DIR)/readback
	for corner in slow fast; do \
	  READBACK_CORNER=$$corner $(RUN_OPENROAD) scripts/view_readback.tcl 2>&1 | tee $(WORK_DIR)/readback/$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  READBACK_CORNER=$$corner READBACK_FLAT=1 $(RUN_OPENROAD) scripts/view_readback.tcl 2>&1 \
	    | tee $(WORK_DIR)/readback/$${corner}_flat.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

PIN_ORDER ?= doc/pin_order.csv
PIN_ORDER_RUN ?=
pin-order:
	$(OPENROAD) -python -no_splash -exit -threads 1 scripts/pin_order.py $(DB_DIR)/final.odb --output $(PIN_ORDER) \
	  $(if $(PIN_ORDER_RUN),--run "$(PIN_ORDER_RUN)")

# Port timing of the Liberty models by port group, for the integration notes, and with MODEL_COMPARE=1 their
# comparison with the flat analysis of the final database at SS, TT and FF, one corner a session
MODEL_COMPARE ?=
FLAT_DIR := $(WORK_DIR)/flat
liberty-summary:
ifneq ($(MODEL_COMPARE),)
	mkdir -p $(FLAT_DIR)
	for corner in slow typical fast; do \
	  FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR)/flat_$$corner.tsv $(RUN_OPENROAD) scripts/flat_boundary.tcl \
	    > $(FLAT_DIR)/$$corner.log 2>&1 || { tail -20 $(FLAT_DIR)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/liberty_summary.py $(VIEWS) --flat $(FLAT_DIR)
else
	$(PYTHON) scripts/liberty_summary.py $(VIEWS)
endif

# Layout pictures for the run records
IMAGE_STAGES ?= floorplan place
images:
	$(foreach stage,$(IMAGE_STAGES),$(STAMP) $(STAMPS)/image_$(stage) --log $(LOGS)/image_$(stage).log \
	  --inputs $(DB_DIR)/$(stage).odb flow/setup.tcl flow/images.tcl \
	  --outputs $(WORK_DIR)/images/$(stage).png \
	  -- env IMAGE_STAGE=$(stage) $(RUN_OPENROAD) flow/images.tcl &&) true

# Continuous integration: through global placement, then the floorplan and constraint checks
ci-flow: global_place
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(RUN_OPENROAD) flow/checks.tcl 2>&1 | tee $(LOGS)/checks_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Floorplan and scan plan on a stage database, by default the globally placed one with its chains stitched
.PHONY: check-floorplan ci
CHECK_STAGE ?= global_place
FLOORPLAN_AREA ?= $(WORK_DIR)/synth/area.txt
check-floorplan:
	$(OPENROAD) -python -no_splash -exit -threads 1 scripts/check_floorplan.py $(DB_DIR)/$(CHECK_STAGE).odb \
	  --area $(FLOORPLAN_AREA) --flow flow

# Continuous integration on every landing
ci:
	$(SIGNOFF) run signoff/$(TOP)_fast.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) --no-print-directory lockstep lockstep-fault
	$(MAKE) --no-print-directory ci-flow
	$(SIGNOFF) run signoff/$(TOP)_fast.toml -j $(THREADS) --early $(DB_DIR)/global_place.odb --out build/signoff/ci-early
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=global_place

# Sign-off from a clean build, then the project's own checks. Every check runs, and the target fails if any failed.
# The one final database is judged at both grades, each with its own limits and constraints.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
# The two configurations run side by side on half the threads each, the fast one's output after the other's.
SIGNOFF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff: synth views
	mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/$(TOP)_fast.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/fast \
	  > build/signoff/fast.log 2>&1 & fast=$$!; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	wait $$fast || status=1; \
	cat build/signoff/fast.log; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory reset-four-state RESET_NETLIST=$(DB_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory cell-report || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=final || status=1; \
	exit $$status

clean-flow:
	rm -rf $(WORK_DIR) $(addprefix $(DB_DIR)/,synth.v floorplan.odb global_place.odb place.odb cts.odb route.odb eco_hold.odb eco.odb \
	  final.odb final.def final.v final.gds views)
# Model checking (outside CI, about 15 minutes on 2 threads) and the reference model's self-test
.PHONY: model model-test model-schedule

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(PYTHON) model/murphi/run_models.py --build build/model

model-test:
	cd model && $(PYTHON) -m unittest discover -p 'test_*.py'

model-schedule:
	$(PYTHON) model/schedule.py

# Scaled pictures for the run records
run-images:
	convert $(WORK_DIR)/images/place.png -resize 1200x -colors 64 runs/images/place.png
	convert build/checks/images/congestion_place_global_route.png -resize 1200x -colors 64 runs/images/congestion_place.png

# Threshold-voltage mix and utilization, and clock arrival at the slow and fast corners, of a stage database
.PHONY: cell-report clock-report spare-report
REPORT_STAGE ?= final
cell-report:
	$(OPENROAD) -python -no_splash -exit -threads 1 scripts/cell_report.py $(DB_DIR)/$(REPORT_STAGE).odb

# Spare cells by kind and cluster, their tied inputs and clocks, and their reach from every standard cell
spare-report:
	$(OPENROAD) -python -no_splash -exit -threads 1 scripts/spare_report.py $(DB_DIR)/$(REPORT_STAGE).odb

clock-report:
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_STAGE=$(REPORT_STAGE) CLOCK_OUT=build/own/clock $(RUN_OPENROAD) scripts/clock_report.tcl \
	    || exit 1; \
	done

# Hold delay cells of a stage database, counted by the register pin that each chain delays
.PHONY: hold-report
hold-report:
	mkdir -p build/own
	HOLD_STAGE=$(REPORT_STAGE) $(RUN_OPENROAD) scripts/hold_cell_report.tcl | tee build/own/hold_cells_$(REPORT_STAGE).txt; \
	  test $${PIPESTATUS[0]} -eq 0

# Error of the hold estimates at FF: placement estimates of the final database and global-route estimates of the
# global_route database, each against the extraction of the final database that make clock-report writes
.PHONY: hold-gap
GAP_DIR := build/own/hold_gap
hold-gap:
	mkdir -p $(GAP_DIR)
	GAP_STAGE=final GAP_SPEF=build/own/clock/final_fast.spef WORK_DIR=$(GAP_DIR) $(RUN_OPENROAD) scripts/hold_gap.tcl \
	  | tee $(GAP_DIR)/placement.txt; test $${PIPESTATUS[0]} -eq 0
	GAP_STAGE=global_route GAP_ESTIMATE=global_routing GAP_REFERENCE=$(GAP_DIR)/reports/hold_slack_final.txt \
	  WORK_DIR=$(GAP_DIR) $(RUN_OPENROAD) scripts/hold_gap.tcl | tee $(GAP_DIR)/global_route.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# Gate-level simulations in Icarus Verilog: scan shift through every chain of a stitched stage (SCAN_STAGE, by
# default the newest stage database), and the four-state reset of the synthesized netlist
.PHONY: scan-shift reset-four-state
SCAN_STAGE ?=
scan-shift:
	$(PYTHON) scripts/scan_shift.py --db-dir $(DB_DIR) --stage "$(SCAN_STAGE)" --openroad $(OPENROAD) \
	  --build build/own/scan_shift

RESET_NETLIST ?= $(DB_DIR)/synth.v
reset-four-state:
	$(PYTHON) scripts/reset_four_state.py --netlist $(RESET_NETLIST) --build build/own/reset_four_state

# Lockstep with release 1.4
# The bench drives tests/lockstep/nbr_table_lockstep.sv in place of the block, and it compares the current RTL with
# release 1.4's in every cycle. Release 1.4 marks a lookup that reaches its queue as the previous one leaves as queued
# behind it, so the reference gets the same queue flag as the current RTL (tests/lockstep/queue_flag.patch).
.PHONY: lockstep lockstep-fault lockstep-queue-flag
VERILATOR ?= verilator
LOCKSTEP_RELEASE ?= af2cce5
LOCKSTEP_REFERENCE_PATCH ?= tests/lockstep/queue_flag.patch
LOCKSTEP_PERIOD ?= 0.75
LOCKSTEP_PATCH ?=
LOCKSTEP_DIR := build/lockstep
lockstep:
	rm -rf $(LOCKSTEP_DIR)
	$(PYTHON) scripts/lockstep_prepare.py --release $(LOCKSTEP_RELEASE) --build $(LOCKSTEP_DIR) \
	  $(if $(LOCKSTEP_REFERENCE_PATCH),--reference-patch $(LOCKSTEP_REFERENCE_PATCH)) \
	  $(if $(LOCKSTEP_PATCH),--patch $(LOCKSTEP_PATCH))
	$(VERILATOR) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --top-module $(TOP)_tb --Mdir $(LOCKSTEP_DIR)/obj -o bench \
	  -f $(LOCKSTEP_DIR)/sources.f > $(LOCKSTEP_DIR)/build.log 2>&1 || { tail -20 $(LOCKSTEP_DIR)/build.log; exit 1; }
	failed=0; \
	while read -r name plusargs; do \
	  log=$(LOCKSTEP_DIR)/$$name.log; \
	  $(LOCKSTEP_DIR)/obj/bench $$plusargs +period_ns=$(LOCKSTEP_PERIOD) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  echo "$$name: $$(grep -h '^BENCH \|lockstep: ' $$log | paste -sd ' ')"; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $$log \
	    && grep -Eqx 'lockstep: [1-9][0-9]* cycles compared, 0 differences' $$log \
	    || { echo "lockstep: $$name failed, log $$log"; failed=1; }; \
	done < $(LOCKSTEP_DIR)/runs.txt; \
	exit $$failed

# Lockstep on a fault
LOCKSTEP_FAULT := tests/faults/lockstep_response_delay.patch
lockstep-fault:
	if $(MAKE) --no-print-directory lockstep LOCKSTEP_PATCH=$(LOCKSTEP_FAULT); then \
	  echo "lockstep-fault: the lockstep passed with $(LOCKSTEP_FAULT)"; exit 1; \
	fi
	grep -q 'lockstep: .* differs in cycle' $(LOCKSTEP_DIR)/*.log || \
	  { echo "lockstep-fault: the lockstep failed with $(LOCKSTEP_FAULT), but on no difference"; exit 1; }
	@echo "lockstep-fault: PASS, the lockstep caught $(LOCKSTEP_FAULT)"

# Lockstep with release 1.4 as built, which must differ in the bench's starved-bank case
lockstep-queue-flag:
	if $(MAKE) --no-print-directory lockstep LOCKSTEP_REFERENCE_PATCH=; then \
	  echo "lockstep-queue-flag: release 1.4's queue flag showed no difference"; exit 1; \
	fi
	grep -l 'lockstep: .* differs in cycle' $(LOCKSTEP_DIR)/*.log || \
	  { echo "lockstep-queue-flag: the lockstep failed, but on no difference"; exit 1; }

# Floorplan record tables from the final database, the sign-off IR reports and the clock report
.PHONY: floorplan-record
floorplan-record:
	$(OPENROAD) -python -no_splash -exit -threads 1 scripts/floorplan_record.py $(DB_DIR)/final.odb \
	  --ir build/signoff/fast/ir/VDD.log build/signoff/fast/ir/VSS.log \
	  --clock build/own/clock/clock_final_slow.rpt build/own/clock/clock_final_fast.rpt \
	  --output doc/floorplan_tables.rst
	$(OPENROAD) -python -no_splash -exit -threads 1 scripts/spare_report.py $(DB_DIR)/final.odb \
	  --table doc/spare_tables.rst

# Latency table and throughput on RTL and on the final netlist, beside the farthest crossbar paths at SS and FF
# LATENCY_RUN names the run that built $(DB_DIR), for example LATENCY_RUN="run 6".
.PHONY: latency-table
LATENCY_RUN ?=
LATENCY_DIR ?= build/own/latency
latency-table:
	@test -n "$(LATENCY_RUN)" || \
	  { echo "latency-table: name the run of $(DB_DIR), for example LATENCY_RUN=\"run 6\""; exit 1; }
	rm -f $(LATENCY_DIR)/crossbar/reports/crossbar_final_*.txt
	for corner in slow fast; do \
	  STAGE=final CROSSBAR_CORNER=$$corner CHECKS_DIR=$(LATENCY_DIR)/crossbar $(RUN_OPENROAD) scripts/report_crossbar.tcl \
	    || exit 1; \
	done
	$(PYTHON) scripts/latency_table.py --db-dir $(DB_DIR) --build $(LATENCY_DIR) --run "$(LATENCY_RUN)" \
	  --threads $(THREADS) --output doc/latency.rst \
	  --crossbar $(addprefix $(LATENCY_DIR)/crossbar/reports/crossbar_final_,slow.txt fast.txt)
