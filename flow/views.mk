# Ingwiller-FCS hand-off views

VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
TT_LIB_DIR := $(FCS_BUILD)/lib_tt
READBACK := $(FCS_BUILD)/readback
TIMING_VIEW := $(FCS_BUILD)/timing_view
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
RUN_STA := sta -no_init -no_splash -threads 4 -exit

.PHONY: views-only views-readback

views: final
	@$(MAKE) --no-print-directory views-only

# Views of the final database at hand, without the stages before it
views-only:
	@$(STAGE) views_libs_TT flow/views_libs.sh "$(TT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib" \
	  flow/views_libs.sh TT $(TT_LIB_DIR)
	@$(STAGE) views "$(FCS_BUILD)/6_final.odb $(FCS_BUILD)/6_final.gds flow/views.tcl constraints/fcs_func.sdc \
	  constraints/fcs_resets.sdc $(SETTINGS)" \
	  "$(VIEWS)/fcs.v $(VIEWS)/fcs_SS.spef $(VIEWS)/fcs_TT.spef $(VIEWS)/fcs_FF.spef $(VIEWS)/fcs.pins $(VIEWS)/fcs.gds \
	  $(VIEWS)/fcs_resets.sdc $(FCS_BUILD)/views_model.sdc" env FCS_VIEWS=$(VIEWS) $(RUN_TCL) flow/views.tcl
	@$(STAGE) views_abstract "$(FCS_BUILD)/6_final.odb scripts/views_abstract.py $(PYTHON_SESSION)" "$(VIEWS)/fcs.lef" \
	  env FCS_VIEWS=$(VIEWS) $(RUN_PYTHON) scripts/views_abstract.py
	@for mode in $(VIEW_MODES); do \
	  $(STAGE) views_sdc_$$mode "$(FCS_BUILD)/6_final.odb flow/views_sdc.tcl constraints/fcs_$$mode.sdc $(SESSION)" \
	    "$(VIEWS)/fcs_$$mode.sdc" env FCS_VIEWS=$(VIEWS) FCS_MODE=$$mode $(RUN_TCL) flow/views_sdc.tcl; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  lib_dir=$(FCS_LIB_DIR); \
	  if [[ $$corner == TT ]]; then lib_dir=$(TT_LIB_DIR); fi; \
	  $(STAGE) views_$$corner "$(FCS_BUILD)/6_final.odb $(VIEWS)/fcs_$$corner.spef $(FCS_BUILD)/views_model.sdc \
	    flow/timing_view.tcl $(SETTINGS)" "$(TIMING_VIEW)/fcs_$$corner.lib $(TIMING_VIEW)/arcs_$$corner.tsv" \
	    env FCS_VIEWS=$(VIEWS) FCS_CORNER=$$corner FCS_LIB_DIR=$$lib_dir $(RUN_TCL) flow/timing_view.tcl; \
	  $(STAGE) views_liberty_$$corner "$(TIMING_VIEW)/fcs_$$corner.lib $(TIMING_VIEW)/arcs_$$corner.tsv \
	    scripts/views_liberty.py" "$(VIEWS)/fcs_$$corner.lib $(VIEWS)/fcs_$${corner}_early.lib" \
	    $(PYTHON) scripts/views_liberty.py $(TIMING_VIEW)/fcs_$$corner.lib $(TIMING_VIEW)/arcs_$$corner.tsv \
	    $(VIEWS)/fcs_$$corner.lib $(VIEWS)/fcs_$${corner}_early.lib; \
	done
	@$(STAGE) views_rule_check "$(FCS_BUILD)/6_final.odb scripts/rule_check.py" "$(VIEWS)/fcs_rule_check.txt" \
	  bash -c 'status=0; $(PYTHON) scripts/rule_check.py $(FCS_BUILD)/6_final.odb > $(VIEWS)/fcs_rule_check.txt || status=$$?; \
	  verdict=$$(grep -E "^rule_check (PASS|FAIL): [0-9]+ trunk" $(VIEWS)/fcs_rule_check.txt) || \
	  { echo "[fcs] rule check did not run to its verdict (status $$status)"; exit 1; }; echo "[fcs] $$verdict"'

# Read every view back in the tool that will use it
views-readback:
	@status=0; \
	$(STAGE) readback_lef "$(VIEWS)/fcs.lef $(VIEWS)/fcs.pins $(VIEWS)/fcs.v scripts/views_readback.py $(PYTHON_SESSION)" "" \
	  $(RUN_PYTHON) scripts/views_readback.py lef $(VIEWS) || status=1; \
	$(STAGE) readback_gds "$(VIEWS)/fcs.gds $(VIEWS)/fcs.lef scripts/views_readback.py" "" \
	  $(KLAYOUT_PYTHON) scripts/views_readback.py gds $(VIEWS) || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  lib_dir=$(FCS_LIB_DIR); \
	  if [[ $$corner == TT ]]; then lib_dir=$(TT_LIB_DIR); fi; \
	  for side in model flat; do \
	    $(STAGE) readback_$${side}_$$corner "$(VIEWS)/fcs_$$corner.lib $(VIEWS)/fcs_$${corner}_early.lib \
	      $(VIEWS)/fcs_resets.sdc $(VIEWS)/fcs.v $(VIEWS)/fcs_$$corner.spef \
	      $(FCS_BUILD)/views_model.sdc scripts/views_readback.tcl flow/libs.tcl" "$(READBACK)/$${side}_$$corner.tsv" \
	      env FCS_VIEWS=$(VIEWS) FCS_READBACK=$(READBACK) FCS_CORNER=$$corner FCS_SIDE=$$side FCS_LIB_DIR=$$lib_dir \
	      $(RUN_STA) scripts/views_readback.tcl || status=1; \
	  done; \
	  $(STAGE) readback_timing_$$corner "$(READBACK)/model_$$corner.tsv $(READBACK)/flat_$$corner.tsv scripts/views_readback.py" "" \
	    $(PYTHON) scripts/views_readback.py timing $(READBACK) $$corner || status=1; \
	done; \
	exit $$status
