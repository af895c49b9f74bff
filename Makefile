# ==============================================================================
# Makefile : implementation and sign-off targets for cce
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
DESIGN_JSON ?= design.json

WORK_HOME   := $(CURDIR)/build/flow
RESULTS     := $(WORK_HOME)/results/ihp-sg13g2/cce/base
LOGS        := $(WORK_HOME)/logs/ihp-sg13g2/cce/base
REPORTS     := $(WORK_HOME)/reports/ihp-sg13g2/cce/base
OBJECTS     := $(WORK_HOME)/objects/ihp-sg13g2/cce/base
STAMPS      := $(WORK_HOME)/stamps
SIGNOFF_OUT := build/signoff

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
         WORK_HOME=$(WORK_HOME) \
         NUM_CORES=$(NUM_CORES)

RTL_FILES := $(shell python3 -c 'import json, os, sys; \
  root = os.path.dirname(sys.argv[1]) or "."; \
  print(" ".join(os.path.join(root, name) for name in json.load(open(sys.argv[1]))["files"]))' \
  $(DESIGN_JSON) 2>/dev/null)

.PHONY: all synth floorplan place place-timing cts route finish grt picture check-floorplan check-flow early model-test bench ci signoff

all: place

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# A stage runs again when the hash of its inputs differs from its stamp. The
# stamp of the stage before it is one of those inputs, so a change ripples on.
# Arguments: stage name, input files, result file, ORFS targets.
define stage
	@mkdir -p $(STAMPS)
	@test -n "$(2)" || { echo "$(1): no input files"; exit 1; }
	@hash=$$(cat $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMPS)/$(1) && $(ORFS) $(4) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

SYNTH_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk constraints/flow.sdc
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk flow/layer_rc.tcl flow/outline.tcl flow/tracks.tcl \
                   flow/fastroute.tcl flow/macros.tcl flow/scan_replace.tcl flow/pins.tcl \
                   flow/rows.tcl flow/pdn.tcl flow/taps.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan flow/config.mk flow/scan_stitch.tcl flow/release_regions.tcl
REPAIR_INPUTS    = $(STAMPS)/place flow/config.mk flow/layer_rc.tcl flow/place_timing.tcl flow/report_helpers.tcl \
                   flow/rebuffer_chains.tcl constraints/flow.sdc
CTS_INPUTS       = $(STAMPS)/place_timing flow/config.mk flow/cts.tcl flow/cts_report.tcl \
                   flow/report_helpers.tcl flow/rebuffer_chains.tcl constraints/flow.sdc
ROUTE_INPUTS     = $(STAMPS)/cts flow/config.mk flow/fastroute.tcl
FINISH_INPUTS    = $(STAMPS)/route flow/config.mk
GRT_INPUTS       = $(STAMPS)/place_timing flow/config.mk flow/fastroute.tcl flow/congestion.tcl

REPAIR_RUN = run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing
GRT_RUN    = run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=5_1_grt_congestion
CTS_RUN    = run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,clean_synth synth)
	@awk '/ cells$$/ { total = $$1 } \
	      /sg13g2_buf_|sg13g2_tie|RM_IHPSG13_/ { aside += $$1 } \
	      /Chip area/ { area = $$NF } \
	      END { if (total == "") exit 1; \
	            printf "Synthesized cells: %d (buffers, ties and macros aside)\n", total - aside; \
	            printf "Chip area: %.0f um2 (macros and buffers included)\n", area }' \
	  $(REPORTS)/synth_stat.txt

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,clean_floorplan do-floorplan)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,clean_place do-place)

# Setup repair at the placement estimate, which the place stage leaves out.
# The script fails when a section of its report is missing, not on slack.
place-timing: place
	$(call stage,place_timing,$(REPAIR_INPUTS),$(RESULTS)/3_place_timing.odb,$(REPAIR_RUN))
	@awk '/^(Setup|Hold) by path group/ { show = 1 } show && /^$$/ { show = 0 } \
	      show && !/^=+$$/' $(REPORTS)/3_place_timing.rpt

# Global route of the repaired placement, for its overflow map. It took 4
# minutes on a clean floorplan and over 20 on a congested one, so it stays
# out of CI.
grt: place-timing
	$(call stage,grt,$(GRT_INPUTS),$(REPORTS)/grt_congestion.rpt,$(GRT_RUN))
	@awk '/^Overflow per layer/ { show = 1 } show && /^$$/ { show = 0 } \
	      show && !/^=+$$/' $(REPORTS)/grt_congestion.rpt
	$(call draw,3_place_timing.odb,$(REPORTS)/grt_congestion.png,--congestion $(REPORTS)/grt_congestion_markers.rpt)

# Clock trees with the early SRAM clock branch, and repair after the tree.
cts: place-timing
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,clean_cts $(CTS_RUN))
	@awk '/^Macro clock lead$$/ { show = 1 } show && /^Setup by path group/ { show = 0 } \
	      show && !/^=+$$/' $(REPORTS)/4_cts.rpt

# Global route with antenna repair, detailed route and fill cells.
route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,clean_route do-route)

# Final database, netlist, parasitics report and GDS.
finish: route
	$(call stage,finish,$(FINISH_INPUTS),$(RESULTS)/6_final.gds,clean_finish do-finish do-gds)

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------
PYTHON_EXE     ?= python3
PLATFORM_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS   := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                  $(foreach words,32 48 64,$(SRAM_LEF)/RM_IHPSG13_1P_256x$(words)_c2_bm_bist.lef)

# Arguments: database in the results folder, PNG file, further options.
define draw
	@mkdir -p $(OBJECTS)
	openroad -no_splash -exit <(printf 'read_db %s\nwrite_def %s\n' \
	  $(RESULTS)/$(1) $(OBJECTS)/$(basename $(1)).def) > $(LOGS)/$(basename $(1))_def.log
	$(PYTHON_EXE) scripts/layout_picture.py --def $(OBJECTS)/$(basename $(1)).def --out $(2) \
	  $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) $(3)
endef

picture: fill
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(FILL_RESULTS)/6_final.gds --out $(REPORTS)/layout.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# SDC names that match nothing, as the flow's own timer reports them while it
# reads the flow constraints. Unconstrained endpoints are judged by the
# floorplan check and by the early sign-off run.
check-flow: place
	@for log in 1_synth 2_1_floorplan 3_3_place_gp; do \
	  test -s $(LOGS)/$$log.log || { echo "FAIL missing log $$log.log"; exit 1; }; \
	done
	@! grep -H -E "\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" \
	  $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log
	@echo "Flow logs: every constraint matches its objects"

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: place
	signoff run signoff/cce.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

model-test:
	python3 -m pytest -q model

bench:
	signoff run signoff/cce.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# Scan shift through every chain of a netlist, and the four-state check of
# the control outputs after reset. The four-state check runs in CI.
SCAN_DATABASE ?= $(RESULTS)/3_place_timing.odb
SCAN_DIR      ?= build/scan_flush
XCHECK_DIR    ?= build/xcheck

.PHONY: scan-flush xcheck

scan-flush: place-timing
	SCAN_DIR=$(SCAN_DIR) scripts/scan_flush.sh $(SCAN_DATABASE) $(SCAN_ARGS)

xcheck:
	XCHECK_DIR=$(XCHECK_DIR) scripts/xcheck.sh $(XCHECK_ARGS)

# TopMetal2 spacing of the supply grid (TM2.bR), the tap table for the top
# level, and the drivers of every macro input. None runs in CI.
TM2_DATABASE    ?= $(RESULTS)/2_floorplan.odb
TM2_MIN_WIDTH   ?= 5.0
TM2_MIN_RUN     ?= 50.0
TM2_MIN_SPACING ?= 5.0
TAP_DATABASE    ?= $(RESULTS)/2_floorplan.odb
DRIVER_DATABASE ?= $(RESULTS)/3_place.odb
CHECKS_DIR      ?= build/checks

.PHONY: check-tm2 taps check-macro-drivers

check-tm2: floorplan
	@mkdir -p $(CHECKS_DIR)
	TM2_DATABASE=$(TM2_DATABASE) TM2_MIN_WIDTH=$(TM2_MIN_WIDTH) TM2_MIN_RUN=$(TM2_MIN_RUN) \
	  TM2_MIN_SPACING=$(TM2_MIN_SPACING) openroad -no_splash -exit scripts/check_tm2_spacing.tcl \
	  | tee $(CHECKS_DIR)/tm2_spacing.rpt

taps: floorplan
	@mkdir -p $(CHECKS_DIR)
	TAP_DATABASE=$(TAP_DATABASE) openroad -no_splash -exit scripts/tap_report.tcl \
	  | tee $(CHECKS_DIR)/taps.rpt

check-macro-drivers: place
	@mkdir -p $(CHECKS_DIR)
	DRIVER_DATABASE=$(DRIVER_DATABASE) openroad -no_splash -exit scripts/check_macro_drivers.tcl \
	  | tee $(CHECKS_DIR)/macro_drivers.rpt

# Setup and hold checks of every port in some mode of the sign-off
# constraints. It runs in CI on the placed design, and on the final layout.
PORT_DATABASE ?= $(RESULTS)/3_place.odb

.PHONY: port-timing

port-timing: place
	PORT_TIMING_DIR=$(CHECKS_DIR)/port_timing FLOW_HOME=$(FLOW_HOME) scripts/port_timing.sh $(PORT_DATABASE)

ci:
	$(MAKE) model-test
	$(MAKE) test-ir-em
	$(MAKE) bench
	$(MAKE) xcheck
	$(MAKE) place
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	$(MAKE) place-timing
	$(MAKE) port-timing
	$(MAKE) early

# ------------------------------------------------------------------------------
# Post-route ECO
# ------------------------------------------------------------------------------
# On the routed layout and its extraction: the clock branches trimmed again,
# then repair in func, shift and mbist with each mode's own constraints, func
# checked once more, incremental detailed routing, fill, and a new final
# database, parasitics and GDS in the eco variant. Every session reads the
# database of the one before.
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cce/eco
ECO_THREADS ?= $(NUM_CORES)
ECO_RUN      = ECO_THREADS=$(ECO_THREADS) $(ORFS) FLOW_VARIANT=eco run
ECO_INPUTS   = $(STAMPS)/finish flow/config.mk flow/eco_clock.tcl flow/eco.tcl flow/report_helpers.tcl \
               flow/rebuffer_chains.tcl constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc

.PHONY: eco

# ORFS makes 6_final.sdc from 5_route.sdc, which the eco variant has not, so
# the last session's constraints are copied first.
eco: finish
	@mkdir -p $(STAMPS) $(ECO_RESULTS)
	@hash=$$(cat $(ECO_INPUTS) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(STAMPS)/eco 2>/dev/null)" ]; then \
	  echo "eco: up to date"; \
	else \
	  rm -f $(STAMPS)/eco $(ECO_RESULTS)/6_* && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock && \
	  ECO_MODE=func ECO_SOURCE=$(ECO_RESULTS)/6_eco_clock.odb \
	    $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_func && \
	  ECO_MODE=shift ECO_SOURCE=$(ECO_RESULTS)/6_eco_func.odb \
	    $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_shift && \
	  ECO_MODE=mbist ECO_SOURCE=$(ECO_RESULTS)/6_eco_shift.odb \
	    $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_mbist && \
	  ECO_MODE=func ECO_ROUTE=1 ECO_SOURCE=$(ECO_RESULTS)/6_eco_mbist.odb \
	    $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_route && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  echo $$hash > $(STAMPS)/eco; \
	fi

# A second round of the mode sessions and the route runs on the layout and
# extraction of the first, because the rerouted nets of the first round came
# out longer than their estimate (run 014: -0.006 ns of setup at the estimate,
# -0.174 ns at sign-off, and 18 slew misses). The final layout is the second
# round's, in the eco2 variant.
ECO2_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cce/eco2
# This round may also size cells across footprints, which the platform bars
# by default: with the footprint kept, repair left -0.132 ns on a lattice path
# at its own estimate, and the legalizer now moves only the resized cells.
ECO2_SIZING   = MATCH_CELL_FOOTPRINT=0
ECO2_RUN      = ECO_THREADS=$(ECO_THREADS) $(ORFS) FLOW_VARIANT=eco2 $(ECO2_SIZING) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO2_INPUTS   = $(STAMPS)/eco flow/eco.tcl flow/report_helpers.tcl flow/rebuffer_chains.tcl \
                constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc

.PHONY: eco2

eco2: eco
	@mkdir -p $(STAMPS) $(ECO2_RESULTS)
	@hash=$$( (cat $(ECO2_INPUTS); echo '$(ECO2_SIZING)') | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(ECO2_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(STAMPS)/eco2 2>/dev/null)" ]; then \
	  echo "eco2: up to date"; \
	else \
	  rm -f $(STAMPS)/eco2 $(ECO2_RESULTS)/6_* && \
	  ECO_MODE=func ECO_SOURCE=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(ECO2_RUN) RUN_LOG_NAME_STEM=6_eco_func && \
	  ECO_MODE=shift ECO_SOURCE=$(ECO2_RESULTS)/6_eco_func.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(ECO2_RUN) RUN_LOG_NAME_STEM=6_eco_shift && \
	  ECO_MODE=mbist ECO_SOURCE=$(ECO2_RESULTS)/6_eco_shift.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(ECO2_RUN) RUN_LOG_NAME_STEM=6_eco_mbist && \
	  ECO_MODE=func ECO_ROUTE=1 ECO_SOURCE=$(ECO2_RESULTS)/6_eco_mbist.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(ECO2_RUN) RUN_LOG_NAME_STEM=6_eco_route && \
	  cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds && \
	  echo $$hash > $(STAMPS)/eco2; \
	fi

# Two more rounds repair against the parasitics of the filled layout. The
# fill of the layout before each round is extracted as grounded wires, which
# bounds floating fill from above: on run 017's layout it took setup at the
# slow corner from +0.120 to +0.009 ns and one drive 1 net from 291 to
# 309 fF against 300 fF. As with the first two rounds, the nets that a round
# reroutes come out longer than their estimate (the third round's estimate of
# +0.101 ns came out at -0.103 ns with the fill), so a fourth round repairs
# on the third one's routed layout and its fill.
FILL_THREADS ?= 4
# Pin swaps are left out of these rounds. In run 020 each of the third,
# fourth and fifth rounds swapped the same three input pins on one lattice
# path (stage 9 to stage 10 of channel 0) and read +0.16 ns at its estimate,
# and each next round found the path back at -0.054, -0.058 and -0.117 ns
# with the fill: a swapped pin's nets are timed on their Steiner estimate in
# place of the filled extraction, which made the gain appear, while the path
# kept a drive 1 XNOR placed 460 um from its load (157 fF, 1.65 ns). Without
# swaps the repair has to size or buffer. The nets that a round adds are
# estimated without fill: the fifth round of run 025 built a buffer tree for
# the BIST read enables that read +0.143 ns without fill and -0.035 ns with
# it, and the grounded fill raised that layout's net capacitance by 6% on
# average, so the estimate takes that share.
FILL_ROUND_REPAIR = SKIP_PIN_SWAP=1 FILL_WIRE_SCALE=1.06
FILL_ROUND_INPUTS = flow/eco.tcl flow/report_helpers.tcl flow/rebuffer_chains.tcl \
                    scripts/layout_fill.py scripts/fill_parasitics.tcl \
                    constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc

# Arguments: variant, results of the layout before it, stage before it, ECO
# script (default flow/eco.tcl, which is among the inputs).
define fill_round
	@mkdir -p $(STAMPS) $(WORK_HOME)/results/ihp-sg13g2/cce/$(1)
	@results=$(WORK_HOME)/results/ihp-sg13g2/cce/$(1); \
	run="ECO_THREADS=$(ECO_THREADS) $(ORFS) FLOW_VARIANT=$(1) $(ECO2_SIZING) $(FILL_ROUND_REPAIR) run RUN_SCRIPT=$(CURDIR)/$(or $(4),flow/eco.tcl)"; \
	spef=$$results/6_fill_grounded.spef; \
	hash=$$( (cat $(STAMPS)/$(3) $(FILL_ROUND_INPUTS) $(4); echo '$(ECO2_SIZING)'; echo '$(FILL_ROUND_REPAIR)') | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $$results/6_final.gds ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMPS)/$(1) $$results/6_* && \
	  $(PYTHON_EXE) scripts/layout_fill.py --gds $(2)/6_final.gds --threads $(FILL_THREADS) \
	    --out $$results/6_fill_estimate.gds --fills $$results/6_fill_estimate.txt \
	    > $(LOGS)/6_$(1)_fill_estimate.log 2>&1 && \
	  FILL_SOURCE=$(2)/6_final.odb FILL_LIST=$$results/6_fill_estimate.txt FILL_SPEF=$$spef \
	    openroad -no_splash -threads $(ECO_THREADS) -exit scripts/fill_parasitics.tcl \
	    > $(LOGS)/6_$(1)_fill_parasitics.log 2>&1 && \
	  ECO_MODE=func ECO_SOURCE=$(2)/6_final.odb ECO_SPEF=$$spef \
	    eval $$run RUN_LOG_NAME_STEM=6_eco_func && \
	  ECO_MODE=shift ECO_SOURCE=$$results/6_eco_func.odb ECO_SPEF=$$spef \
	    eval $$run RUN_LOG_NAME_STEM=6_eco_shift && \
	  ECO_MODE=mbist ECO_SOURCE=$$results/6_eco_shift.odb ECO_SPEF=$$spef \
	    eval $$run RUN_LOG_NAME_STEM=6_eco_mbist && \
	  ECO_MODE=func ECO_ROUTE=1 ECO_SOURCE=$$results/6_eco_mbist.odb ECO_SPEF=$$spef \
	    eval $$run RUN_LOG_NAME_STEM=6_eco_route && \
	  cp $$results/6_1_fill.sdc $$results/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds && \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

ECO3_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cce/eco3
ECO4_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cce/eco4
ECO5_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cce/eco5

.PHONY: eco3 eco4 eco5 fill

eco3: eco2
	$(call fill_round,eco3,$(ECO2_RESULTS),eco2)

eco4: eco3
	$(call fill_round,eco4,$(ECO3_RESULTS),eco3)

# OpenSTA's violator listing left one drive 1 buffer of the fourth round at
# 300.89 fF against 300 fF with the fill grounded, so the ECO's drive 8
# buffer beside each overloaded driver never saw it. The fifth round lists
# every pin over its limit itself.
eco5: eco4
	$(call fill_round,eco5,$(ECO4_RESULTS),eco4,flow/eco_limits.tcl)

# Metal and active fill of the final layout. The metal fill goes into the
# database as well as the GDS, so that sign-off traces it for shorts; Activ
# has no database layer and lies in the GDS only. The kit's extractor reads
# no fill of the database, so the sign-off run's parasitics leave it out and
# the own check fill-timing times the layout with it.
FILL_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cce/fill
FILL_INPUTS   = $(STAMPS)/eco5 scripts/layout_fill.py flow/fill_database.tcl

fill: eco5
	@mkdir -p $(STAMPS) $(FILL_RESULTS)
	@hash=$$(cat $(FILL_INPUTS) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(FILL_RESULTS)/6_final.def ] && [ "$$hash" = "$$(cat $(STAMPS)/fill 2>/dev/null)" ]; then \
	  echo "fill: up to date"; \
	else \
	  rm -f $(STAMPS)/fill $(FILL_RESULTS)/6_* && \
	  $(PYTHON_EXE) scripts/layout_fill.py --gds $(ECO5_RESULTS)/6_final.gds --threads $(FILL_THREADS) \
	    --out $(FILL_RESULTS)/6_final.gds --fills $(FILL_RESULTS)/6_fill.txt \
	    > $(LOGS)/6_fill.log 2>&1 && \
	  FILL_SOURCE=$(ECO5_RESULTS)/6_final.odb FILL_LIST=$(FILL_RESULTS)/6_fill.txt \
	  FILL_RESULT=$(FILL_RESULTS)/6_final.odb FILL_DEF=$(FILL_RESULTS)/6_final.def \
	    openroad -no_splash -threads 1 -exit flow/fill_database.tcl >> $(LOGS)/6_fill.log 2>&1 && \
	  cp $(ECO5_RESULTS)/6_final.sdc $(ECO5_RESULTS)/6_final.v $(FILL_RESULTS)/ && \
	  touch $(FILL_RESULTS)/6_final.gds && \
	  echo $$hash > $(STAMPS)/fill; \
	fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The sign-off run first, then the project's own checks on the same layout.
# An own check that fails is reported OPEN only if it stands in
# signoff/pending under own:NAME; the locked pending list admits rows of
# sign-off checks only, so such a row fails the lock check and a failing own
# check fails make signoff.
FINAL_DATABASE := $(FILL_RESULTS)/6_final.odb
SIGNOFF_RUN    := $(SIGNOFF_OUT)/cce
OWN_CHECKS     := scan-flush xcheck check-tm2 taps check-macro-drivers clock-report ir-em fill-timing port-timing

.PHONY: signoff signoff-run own-checks clock-report ir-em

signoff: fill
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_FLAGS ?= --record

signoff-run:
	signoff run signoff/cce.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS)

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== own check $$check"; \
	  if $(MAKE) --no-print-directory $$check SCAN_DATABASE=$(FINAL_DATABASE) \
	       TM2_DATABASE=$(FINAL_DATABASE) TAP_DATABASE=$(FINAL_DATABASE) \
	       DRIVER_DATABASE=$(FINAL_DATABASE) PORT_DATABASE=$(FINAL_DATABASE) > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    echo "PASS $$check"; \
	  elif grep -q "^own:$$check " signoff/pending; then \
	    echo "OPEN $$check (signoff/pending)"; \
	  else \
	    echo "FAIL $$check, see $(CHECKS_DIR)/$$check.log"; failed="$$failed $$check"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "Own checks failed:$$failed"; exit 1; }

# Rail IR drop and electromigration at 1.25 times the power of the sign-off
# run, from its current and voltage files and the routed DEF.
IR_EM_RUN ?= $(SIGNOFF_RUN)
IR_EM_DEF ?= $(FILL_RESULTS)/6_final.def

.PHONY: test-ir-em views

ir-em:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/ir_em.py --run $(IR_EM_RUN) --def $(IR_EM_DEF) \
	  --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(foreach words,32 48 64,--lef $(SRAM_LEF)/RM_IHPSG13_1P_256x$(words)_c2_bm_bist.lef) \
	  --out $(CHECKS_DIR)/ir_em.rpt

test-ir-em:
	tests/cases/ir_em/run_tests.sh

# Timing of the final layout with its fill grounded, in an extraction of its
# own, since the sign-off run's extraction reads no fill.
FILL_TIMING_DIR ?= $(CHECKS_DIR)/fill_timing

.PHONY: fill-timing

fill-timing:
	@mkdir -p $(CHECKS_DIR)
	FLOW_HOME=$(FLOW_HOME) FILL_TIMING_DIR=$(FILL_TIMING_DIR) FILL_TIMING_RUN=$(SIGNOFF_RUN) \
	  scripts/fill_timing.sh $(FINAL_DATABASE) $(FILL_RESULTS)/6_fill.txt

# Cells by the step that added them, at each stage of the last flow run. It
# reads the databases only and starts no stage.
BREAKDOWN_STAGES ?= 2_floorplan 3_place 3_place_timing 4_cts 5_route 6_final

.PHONY: cells
cells:
	@for stage in $(BREAKDOWN_STAGES); do \
	  test -f $(RESULTS)/$$stage.odb || { echo "no database $$stage.odb"; exit 1; }; \
	  echo "== $$stage"; \
	  BREAKDOWN_DATABASE=$(RESULTS)/$$stage.odb openroad -no_splash -exit scripts/cell_breakdown.tcl \
	    | grep -v '^OpenROAD\|^Features\|^This program\|^Components'; \
	done

# Hand-off views: GDS, LEF abstract with antenna areas, netlists, late and
# early Liberty and a stand-alone SDC for each mode and corner, and SPEF per
# corner, from the sign-off run of the same database, with the power report
# and the checks of the constraints, abstract and budgets. A checkout with
# local changes gives only trial views (VIEWS_TRIAL=1).
VIEWS_DATABASE ?= $(FINAL_DATABASE)
VIEWS_DIR      ?= build/views
VIEWS_RUN      ?= $(SIGNOFF_RUN)

views: fill
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_RUN=$(VIEWS_RUN) FLOW_HOME=$(FLOW_HOME) scripts/views.sh $(VIEWS_DATABASE)

# Clock trees of the final layout, one session for each mode and corner, on
# the sign-off run's extracted parasitics. The three modes of a corner run
# side by side. CLOCK_SDC_DIR points the sessions at other mode constraints.
CLOCK_CORNERS    := slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast
CLOCK_MODES      := func shift mbist
CLOCK_DATABASE   ?= $(FINAL_DATABASE)
CLOCK_PARASITICS ?= $(SIGNOFF_RUN)/parasitics
CLOCK_SDC_DIR    ?= constraints

clock-report:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; short=$${pair##*:}; sessions=""; \
	  for mode in $(CLOCK_MODES); do \
	    name=clock_$${mode}_$$short; rm -f $(CHECKS_DIR)/$$name.rpt; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$short CLOCK_DATABASE=$(CLOCK_DATABASE) \
	    CLOCK_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef \
	    CLOCK_REPORT=$(CHECKS_DIR)/$$name.rpt PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	      timeout 1800 openroad -no_splash -threads 1 -exit scripts/clock_report.tcl > $(CHECKS_DIR)/$$name.log 2>&1 & \
	    sessions="$$sessions $$!:$$name"; \
	  done; \
	  for session in $$sessions; do \
	    name=$${session#*:}; \
	    wait $${session%%:*} || { echo "clock report $$name failed, see $(CHECKS_DIR)/$$name.log"; status=1; }; \
	    grep -q "^PASS$$" $(CHECKS_DIR)/$$name.rpt 2>/dev/null || status=1; \
	    cat $(CHECKS_DIR)/$$name.rpt 2>/dev/null || true; \
	  done; \
	done; \
	exit $$status
