# Ingwiller-FCS

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

.PHONY: help ci
help:
	@echo "Flow:   make synth floorplan place report-place check-floorplan"
	@echo "Back:   make cts global-route detail-route finish gds views signoff (UPSTREAM= keeps the placement)"
	@echo "Images: make report-place image-congestion image-final"
	@echo "CI:     make ci-flow (synthesis through global placement, with its checks)"
	@echo "Tests:  make test-checks"
	@echo "Proofs: make check-mutant32 (channel mutant 32 against the design, 3 to 5 minutes)"
	@echo "Clean:  make clean-flow"

# Every section adds its own prerequisites to ci
ci: ci-function ci-flow ci-early test-checks test-python check-reset-x check-status-queue

# ----------------------------------------------------------------------------
# Function: specification lock, bench, coverage, mutants, own script tests
# ----------------------------------------------------------------------------

SIGNOFF_CI_JOBS ?= 4

.PHONY: ci-function bench test-python check-reset-x check-status-queue check-mutant32 model
ci-function:
	signoff run signoff/fcs.toml --only lock,design,bench,coverage,mutants --out build/signoff/fcs-function -j $(SIGNOFF_CI_JOBS)

bench:
	signoff run signoff/fcs.toml --only design,bench --out build/signoff/fcs-bench -j $(SIGNOFF_CI_JOBS)

test-python:
	/usr/bin/python3 -m pytest -q tests/test_ref_model.py tests/test_own_checks.py

check-reset-x:
	scripts/reset_x_check.sh

check-status-queue:
	tests/status_queue_check.sh build/statusq-check

# The proof takes 3 to 5 minutes, too long for ci
MUTANT32_BUILD ?= build/checks/mutant32
check-mutant32:
	formal/mutant32_check.sh $(MUTANT32_BUILD)

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

DESIGN_JSON ?= design.json
BUILD ?= build/fcs
export FCS_BUILD := $(abspath $(BUILD))
export FCS_LIB_DIR := $(FCS_BUILD)/lib
export FCS_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

STAGE := flow/stage.sh
# The flow's thread count is pinned, since results repeat only at a fixed count
FLOW_THREADS ?= 8
RUN_TCL := $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)
RUN_PYTHON := $(OPENROAD) -python -exit -threads $(FLOW_THREADS)
STAMPS := $(FCS_BUILD)/stamps

LIB_SOURCES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LSR]*VT_[SF][SF]_nldm_2201*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LSR]*VT_[SF][SF]_nldm_211120.lib.gz))
SETTINGS := flow/libs.tcl flow/settings.tcl
SESSION := flow/load.tcl $(SETTINGS) constraints/fcs_func.sdc $(STAMPS)/libs.sha256
PYTHON_SESSION := scripts/session.py $(SETTINGS)

.PHONY: libs synth floorplan global-place ci-checks stitch place report-place check-floorplan \
  check-floorplan-global ci-flow ci-early test-checks clean-flow

libs:
	@$(STAGE) libs "flow/unpack_libs.sh $(LIB_SOURCES)" "$(FCS_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
	  flow/unpack_libs.sh

synth: libs
	@test -n "$(FCS_RTL)" || { echo "[fcs] no RTL: $(DESIGN_JSON) is missing or lists no files"; exit 1; }
	@$(STAGE) synth "$(DESIGN_JSON) $(FCS_RTL) flow/synth.tcl flow/abc.script $(SETTINGS) $(STAMPS)/libs.sha256" \
	  "$(FCS_BUILD)/1_synth.v" $(YOSYS) -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan "$(FCS_BUILD)/1_synth.v scripts/floorplan.py scripts/scan.py flow/pdn.tcl $(PYTHON_SESSION)" \
	  "$(FCS_BUILD)/2_floorplan.odb" $(RUN_PYTHON) scripts/floorplan.py

# CI places without timing, which saves most of the stage's time
PLACE_TIMING ?= 1
ci: PLACE_TIMING := 0

global-place: floorplan
	@$(STAGE) global_place "$(FCS_BUILD)/2_floorplan.odb flow/global_place.tcl $(SESSION)" \
	  "$(FCS_BUILD)/3_1_global.odb" env FCS_PLACE_TIMING=$(PLACE_TIMING) $(RUN_TCL) flow/global_place.tcl

ci-checks: stitch
	@$(STAGE) ci_checks "$(FCS_BUILD)/3_2_stitched.odb flow/ci_checks.tcl $(SESSION)" "" \
	  $(RUN_TCL) flow/ci_checks.tcl

stitch: global-place
	@$(STAGE) stitch "$(FCS_BUILD)/3_1_global.odb scripts/stitch.py scripts/scan.py $(PYTHON_SESSION)" \
	  "$(FCS_BUILD)/3_2_stitched.odb" $(RUN_PYTHON) scripts/stitch.py

place: stitch
	@$(STAGE) place "$(FCS_BUILD)/3_2_stitched.odb flow/place.tcl $(SESSION)" \
	  "$(FCS_BUILD)/3_place.odb" $(RUN_TCL) flow/place.tcl

report-place: place
	@$(STAGE) report_place "$(FCS_BUILD)/3_place.odb flow/report.tcl $(SESSION)" \
	  "$(FCS_BUILD)/reports/place_summary.txt" \
	  env FCS_STAGE=place FCS_INPUT_DB=3_place.odb $(RUN_TCL) flow/report.tcl
	@$(STAGE) place_units "$(FCS_BUILD)/3_place.odb scripts/place_units.py" "$(FCS_BUILD)/reports/place_boxes.txt" \
	  $(RUN_PYTHON) scripts/place_units.py $(FCS_BUILD)/3_place.odb $(FCS_BUILD)/reports/place_boxes.txt
	@$(STAGE) image_place "$(FCS_BUILD)/reports/place_boxes.txt scripts/layout_image.py" "$(FCS_BUILD)/reports/place.png" \
	  $(KLAYOUT) -zz -r scripts/layout_image.py -rd boxes=$(FCS_BUILD)/reports/place_boxes.txt \
	  -rd out=$(FCS_BUILD)/reports/place.png -rd width=1600

check-floorplan: place
	@$(STAGE) check_floorplan "$(FCS_BUILD)/3_place.odb scripts/check_floorplan.py $(PYTHON_SESSION)" "" \
	  $(RUN_PYTHON) scripts/check_floorplan.py --db $(FCS_BUILD)/3_place.odb --settings flow/settings.tcl

check-floorplan-global: stitch
	@$(STAGE) check_floorplan_global "$(FCS_BUILD)/3_2_stitched.odb scripts/check_floorplan.py $(PYTHON_SESSION)" "" \
	  $(RUN_PYTHON) scripts/check_floorplan.py --db $(FCS_BUILD)/3_2_stitched.odb --settings flow/settings.tcl --unlegalised

ci-flow: ci-checks check-floorplan-global

ci-early: stitch
	signoff run signoff/fcs.toml --early $(FCS_BUILD)/3_2_stitched.odb --out build/signoff/fcs-early

test-checks: stitch
	@tests/ci_checks_cases.sh $(FCS_BUILD)/3_2_stitched.odb
	@tests/check_floorplan_cases.sh $(FCS_BUILD)/3_2_stitched.odb --unlegalised

clean-flow:
	rm -rf $(FCS_BUILD)
include flow/backend.mk
include flow/views.mk
