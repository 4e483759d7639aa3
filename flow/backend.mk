# Ingwiller-FCS clock tree, routing, views and sign-off

ROUTE_THREADS ?= 12
# ROUTE_ITERATIONS=N ends the detailed router after iteration N, counted from 0
ROUTE_ITERATIONS ?= 64
RUN_ROUTE_TCL := $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS)
VIEWS := $(FCS_BUILD)/views
SIGNOFF_OUT ?= build/signoff/fcs-full
SIGNOFF_JOBS ?= 8
# The sign-off run writes its main figures to runs/signoff.csv for the record
# check, which compares each later run with them; commit the file after it
SIGNOFF_RECORD ?= --record
CHECKS := $(FCS_BUILD)/checks

.PHONY: cts skew global-route image-congestion trunk-route detail-route route-rule-check extract-route tt-libs clock-slew clock-route extract-clock clock-slew-after eco-vt eco route-clean route-patch finish gds image-final final views signoff signoff-run \
  own-checks rule-check clock-skew slvt-share idle-power ir-offset scan-shift reset-x bumps

# UPSTREAM= runs the tree on the placement at hand, without checking the stages before it
UPSTREAM ?= place
cts: $(UPSTREAM)
	@$(STAGE) cts "$(FCS_BUILD)/3_place.odb flow/cts.tcl flow/clock_tools.tcl $(SESSION)" \
	  "$(FCS_BUILD)/4_cts.odb" $(RUN_TCL) flow/cts.tcl

# Leaf skew trim and repair
skew: cts
	@$(STAGE) skew "$(FCS_BUILD)/4_cts.odb flow/skew.tcl flow/clock_tools.tcl flow/route_settings.tcl $(SESSION)" \
	  "$(FCS_BUILD)/4_1_skew.odb" $(RUN_TCL) flow/skew.tcl

global-route: skew
	@$(STAGE) global_route "$(FCS_BUILD)/4_1_skew.odb flow/global_route.tcl flow/route_settings.tcl $(SESSION)" \
	  "$(FCS_BUILD)/5_1_grt.odb" $(RUN_TCL) flow/global_route.tcl

# Congestion map of the global routes
image-congestion: global-route
	@$(STAGE) congestion_map "$(FCS_BUILD)/5_1_grt.odb scripts/congestion_map.py" \
	  "$(FCS_BUILD)/reports/congestion_boxes.txt" \
	  $(RUN_PYTHON) scripts/congestion_map.py $(FCS_BUILD)/5_1_grt.odb $(FCS_BUILD)/reports/congestion_boxes.txt
	@$(STAGE) image_congestion "$(FCS_BUILD)/reports/congestion_boxes.txt scripts/layout_image.py" \
	  "$(FCS_BUILD)/reports/congestion.png" \
	  $(KLAYOUT) -zz -r scripts/layout_image.py -rd boxes=$(FCS_BUILD)/reports/congestion_boxes.txt \
	  -rd out=$(FCS_BUILD)/reports/congestion.png -rd width=1400

# The trunk routes alone first, then every other net around it, held
trunk-route: global-route
	@$(STAGE) trunk_route "$(FCS_BUILD)/5_1_grt.odb scripts/detail_route.py scripts/rule_check.py flow/trunk.tcl \
	  flow/clock_tools.tcl flow/route_settings.tcl $(SESSION) $(PYTHON_SESSION)" "$(FCS_BUILD)/5_2_trunk.odb" \
	  env FCS_THREADS=$(ROUTE_THREADS) FCS_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(OPENROAD) -python -exit -threads $(ROUTE_THREADS) scripts/detail_route.py trunk

detail-route: trunk-route
	@$(STAGE) detail_route "$(FCS_BUILD)/5_2_trunk.odb scripts/detail_route.py scripts/rule_check.py flow/trunk.tcl \
	  flow/clock_tools.tcl flow/route_settings.tcl $(SESSION) $(PYTHON_SESSION)" "$(FCS_BUILD)/5_2_route.odb" \
	  env FCS_THREADS=$(ROUTE_THREADS) FCS_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(OPENROAD) -python -exit -threads $(ROUTE_THREADS) scripts/detail_route.py signals

# Rule check on the detailed route's own output, ahead of any repair
route-rule-check: detail-route
	@$(STAGE) route_rule_check "$(FCS_BUILD)/5_2_route.odb scripts/rule_check.py" "$(FCS_BUILD)/reports/rule_check_route.txt" \
	  bash -c '$(PYTHON) scripts/rule_check.py $(FCS_BUILD)/5_2_route.odb > $(FCS_BUILD)/reports/rule_check_route.txt'

# Extraction of the routed layout, for the clock-pin slew
extract-route: route-rule-check
	@$(STAGE) extract_route "$(FCS_BUILD)/5_2_route.odb flow/extract.tcl $(SETTINGS)" "$(FCS_BUILD)/5_2_route.spef" \
	  env FCS_EXTRACT_FROM=5_2_route.odb FCS_EXTRACT_TO=5_2_route.spef $(RUN_TCL) flow/extract.tcl

# The TT cell views, for the clock-pin slew and the views
tt-libs:
	@$(STAGE) views_libs_TT flow/views_libs.sh "$(TT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib" \
	  flow/views_libs.sh TT $(TT_LIB_DIR)

# Clock-pin slew at TT on the extracted routes: the pins over the target and
# their drivers. The target stands below sign-off's 60 ps for the difference
# between this extraction and sign-off's own.
CLOCK_SLEW_TARGET ?= 56
TT_SEQ_LIB = $(TT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
clock-slew: extract-route tt-libs
	@$(STAGE) clock_slew "$(FCS_BUILD)/5_2_route.odb $(FCS_BUILD)/5_2_route.spef flow/clock_slew.tcl \
	  constraints/fcs_func.sdc $(SETTINGS) $(TT_SEQ_LIB)" "$(FCS_BUILD)/reports/clock_slew_tt.txt" \
	  env FCS_LIB_DIR=$(TT_LIB_DIR) FCS_SLEW_DB=5_2_route.odb FCS_SLEW_SPEF=5_2_route.spef \
	  FCS_SLEW_TARGET=$(CLOCK_SLEW_TARGET) FCS_SLEW_OUT=reports/clock_slew_tt.txt $(RUN_TCL) flow/clock_slew.tcl

# Clock repair on the routed layout: the leaf nets of pins over the TT slew
# target route again on M6/M7 guides (clock gates take a larger size), with
# the trunk held. A layout without slew misses passes through unchanged.
clock-route: clock-slew
	@$(STAGE) clock_route "$(FCS_BUILD)/5_2_route.odb $(FCS_BUILD)/reports/clock_slew_tt.txt scripts/clock_route.py \
	  scripts/rule_check.py flow/route_settings.tcl flow/clock_tools.tcl flow/trunk.tcl $(SESSION) $(PYTHON_SESSION)" "$(FCS_BUILD)/5_2_clock.odb" \
	  env FCS_THREADS=$(ROUTE_THREADS) $(OPENROAD) -python -exit -threads $(ROUTE_THREADS) scripts/clock_route.py

extract-clock: clock-route
	@$(STAGE) extract_clock "$(FCS_BUILD)/5_2_clock.odb flow/extract.tcl $(SETTINGS)" "$(FCS_BUILD)/5_2_clock.spef" \
	  env FCS_EXTRACT_FROM=5_2_clock.odb FCS_EXTRACT_TO=5_2_clock.spef $(RUN_TCL) flow/extract.tcl

# The TT clock-pin slew once more after the clock repair, for the log
clock-slew-after: extract-clock tt-libs
	@$(STAGE) clock_slew_after "$(FCS_BUILD)/5_2_clock.odb $(FCS_BUILD)/5_2_clock.spef flow/clock_slew.tcl \
	  constraints/fcs_func.sdc $(SETTINGS) $(TT_SEQ_LIB)" "$(FCS_BUILD)/reports/clock_slew_tt_after.txt" \
	  env FCS_LIB_DIR=$(TT_LIB_DIR) FCS_SLEW_DB=5_2_clock.odb FCS_SLEW_SPEF=5_2_clock.spef \
	  FCS_SLEW_TARGET=$(CLOCK_SLEW_TARGET) FCS_SLEW_OUT=reports/clock_slew_tt_after.txt $(RUN_TCL) flow/clock_slew.tcl

# Slew and setup ECO by threshold-voltage swap, timed on the extracted routes
# A layout without violations passes through unchanged.
eco-vt: extract-clock clock-slew-after
	@$(STAGE) eco_vt "$(FCS_BUILD)/5_2_clock.odb $(FCS_BUILD)/5_2_clock.spef flow/eco_vt.tcl $(SESSION)" \
	  "$(FCS_BUILD)/5_3_vt.odb" $(RUN_TCL) flow/eco_vt.tcl

# Timing ECO with new cells and routes, for what the swap left
# A layout without violations passes through unchanged.
eco: eco-vt
	@$(STAGE) eco "$(FCS_BUILD)/5_3_vt.odb $(FCS_BUILD)/5_2_clock.spef flow/eco.tcl flow/route_settings.tcl flow/clock_tools.tcl \
	  flow/trunk.tcl $(SESSION)" \
	  "$(FCS_BUILD)/5_4_eco.odb" $(RUN_ROUTE_TCL) flow/eco.tcl

# FINISH_FROM (the clean route's input) =5_3_vt.odb finishes without the second ECO, 5_2_clock.odb without either,
# 5_2_route.odb without the clock repair as well
FINISH_FROM ?= 5_4_eco.odb
FINISH_AFTER := $(if $(filter 5_4_eco.odb,$(FINISH_FROM)),eco,$(if $(filter 5_3_vt.odb,$(FINISH_FROM)),eco-vt,\
  $(if $(filter 5_2_clock.odb,$(FINISH_FROM)),clock-route,detail-route)))

# One more detailed route after the last held one, with nothing hidden and
# the trunk's wires written as FIXED: the router then applies corner spacing
# and the end-of-line rules against the trunk's shapes, which it does not
# while the trunk is held as special wiring, and moves only the other nets
# (scripts/detail_route.py). Fails if a trunk wire changes.
route-clean: $(FINISH_AFTER)
	@$(STAGE) route_clean "$(FCS_BUILD)/$(FINISH_FROM) scripts/detail_route.py scripts/rule_check.py flow/trunk.tcl \
	  flow/clock_tools.tcl flow/route_settings.tcl $(SESSION) $(PYTHON_SESSION)" \
	  "$(FCS_BUILD)/5_5_clean.odb $(FCS_BUILD)/reports/route_clean.txt" \
	  env FCS_THREADS=$(ROUTE_THREADS) FCS_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) FCS_CLEAN_FROM=$(FINISH_FROM) \
	  $(OPENROAD) -python -exit -threads $(ROUTE_THREADS) scripts/detail_route.py clean

# The last pass, with the trunk as ordinary routed nets, so that the router
# can add its corner patches to the trunk's wires too; fails if a trunk wire
# or via changes (scripts/detail_route.py)
route-patch: route-clean
	@$(STAGE) route_patch "$(FCS_BUILD)/5_5_clean.odb scripts/detail_route.py scripts/rule_check.py flow/trunk.tcl \
	  flow/clock_tools.tcl flow/route_settings.tcl $(SESSION) $(PYTHON_SESSION)" \
	  "$(FCS_BUILD)/5_6_patch.odb $(FCS_BUILD)/reports/route_patch.txt" \
	  env FCS_THREADS=$(ROUTE_THREADS) FCS_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(OPENROAD) -python -exit -threads $(ROUTE_THREADS) scripts/detail_route.py patch

finish: route-patch
	@$(STAGE) finish "$(FCS_BUILD)/5_6_patch.odb flow/finish.tcl flow/route_settings.tcl $(SESSION)" \
	  "$(FCS_BUILD)/6_final.odb $(FCS_BUILD)/6_final.def $(FCS_BUILD)/6_final.v" \
	  env FCS_FINISH_FROM=5_6_patch.odb $(RUN_TCL) flow/finish.tcl

gds: finish
	@$(STAGE) gds "$(FCS_BUILD)/6_final.def scripts/stream_gds.py" "$(FCS_BUILD)/6_final.gds" \
	  $(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(FCS_BUILD)/6_final.def -rd out=$(FCS_BUILD)/6_final.gds

image-final: gds
	@$(STAGE) image_final "$(FCS_BUILD)/6_final.gds scripts/layout_picture.py" "$(FCS_BUILD)/reports/final.png" \
	  $(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$(FCS_BUILD)/6_final.gds \
	  -rd out=$(FCS_BUILD)/reports/final.png -rd width=1200

final: gds image-final

# Bump feed points for the IR check
bumps: finish
	@$(STAGE) bumps "$(FCS_BUILD)/6_final.odb scripts/power_sources.py" "$(FCS_BUILD)/fcs.bumps.toml" \
	  bash -c '{ echo "# generated by: $(PYTHON) scripts/power_sources.py $(BUILD)/6_final.odb --offset nominal"; \
	  echo "[power]"; $(PYTHON) scripts/power_sources.py $(FCS_BUILD)/6_final.odb --offset nominal; } \
	  > $(FCS_BUILD)/fcs.bumps.toml'
	@cmp -s $(FCS_BUILD)/fcs.bumps.toml signoff/fcs.bumps.toml || cp $(FCS_BUILD)/fcs.bumps.toml signoff/fcs.bumps.toml

# Sign-off: the flow from a clean tree, then signoff's run beside the own checks
# Every check runs, and the target fails if any of them failed. Run one after
# the other, the two took 46 and over 60 minutes on route7; side by side, the
# sign-off run's jobs and the own checks' builds share the cores.
signoff: final bumps
	$(MAKE) -k -j 3 --output-sync=target signoff-run own-checks

signoff-run:
	signoff run signoff/fcs.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

own-checks: check-floorplan rule-check clock-skew slvt-share idle-power ir-offset scan-shift reset-x

rule-check:
	$(PYTHON) scripts/rule_check.py $(FCS_BUILD)/6_final.odb

clock-skew:
	scripts/clock_skew.tcl $(FCS_BUILD)/6_final.odb -spef $(FCS_BUILD)/6_final.spef

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(FCS_BUILD)/6_final.odb

idle-power:
	scripts/idle_power.sh $(FCS_BUILD)/6_final.v $(FCS_BUILD)/6_final.odb --spef $(FCS_BUILD)/6_final.spef

# The shifted-offset IR check reads the idle-power check's workload activity
ir-offset: idle-power
	scripts/ir_offset.tcl $(FCS_BUILD)/6_final.odb -spef $(FCS_BUILD)/6_final.spef

scan-shift:
	scripts/scan_shift.sh $(FCS_BUILD)/6_final.v $(FCS_BUILD)/reports/scan_chains.txt

reset-x:
	scripts/reset_x_check.sh design.json
