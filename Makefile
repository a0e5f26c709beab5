# ============================================================================
# Makefile: Alabama-LDP implementation flow
# ============================================================================

DESIGN    := alabama_ldp
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE  ?= constraints/func.sdc
MBIST_SDC ?= constraints/mbist.sdc
THREADS   := 4

export BUILD_DIR RTL_FILES SDC_FILE MBIST_SDC

B        := $(BUILD_DIR)
LOGS     := $(B)/logs
STAMP    := python3 flow/stamp.py
TIMED     = /usr/bin/time -f "%e" -o $(LOGS)/$(1).seconds
OPENROAD := openroad -exit -no_init -threads $(THREADS)
PICTURE  := env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)
CONFIG   := flow/config.tcl
SDC_ALL  := $(sort $(wildcard $(dir $(SDC_FILE))*.sdc) $(SDC_FILE) $(MBIST_SDC))

.PHONY: ci all synth floorplan scan pdn place stitch floorplan-check stitch-check cts groute route gds clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(B)/timing_%.stamp

all: place

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------

synth:     $(B)/synth.v
floorplan: $(B)/floorplan.odb
scan:      $(B)/scan.odb
pdn:       $(B)/pdn.odb
place:     $(B)/placed.odb $(B)/timing_func.rpt $(B)/timing_mbist.rpt $(B)/placed.png
stitch:    $(B)/stitch.odb

cts:          $(B)/cts.odb
groute:       $(B)/groute.odb
route:        $(B)/final.odb
gds:          $(B)/final.gds runs/final_chip.png
clock-report: $(B)/clock_report.txt

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stamp changes only when the content of a stage's inputs changes, so a
# stage reruns on an edit and never on a touched file. Settings count by
# their section of the configuration.
$(B)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/cell_count.py \
	  "$(CONFIG):Kit views,Synthesis"

$(B)/floorplan.stamp: $(B)/synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/port_layer.tcl flow/views.tcl \
	  "$(CONFIG):Kit views,Floorplan: pad ring,Floorplan: core and macros"

$(B)/scan.stamp: $(B)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan.tcl flow/views.tcl "$(CONFIG):Kit views,Synthesis"

$(B)/pdn.stamp: $(B)/scan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl "$(CONFIG):Kit views,Power grid"

# The mode files source the shared constraint files, so all of them count
$(B)/place.stamp: $(B)/pdn.odb FORCE
	@$(STAMP) $@ $< $(SDC_ALL) flow/place.tcl flow/place_repair.tcl flow/read_constraints.tcl flow/views.tcl \
	  "$(CONFIG):Kit views,Synthesis,Placement"

$(B)/timing_%.stamp: $(B)/placed.odb FORCE
	@$(STAMP) $@ $< $(SDC_ALL) flow/report_timing.tcl \
	  flow/views.tcl "$(CONFIG):Kit views,Placement"

$(B)/picture.stamp: $(B)/placed.odb FORCE
	@$(STAMP) $@ $< flow/picture.tcl

$(B)/stitch.stamp: $(B)/placed.odb FORCE
	@$(STAMP) $@ $< flow/stitch.tcl flow/views.tcl "$(CONFIG):Kit views,Synthesis"

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(B)/synth.v: $(B)/synth.stamp
	@mkdir -p $(LOGS)
	$(call TIMED,synth) yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	python3 flow/cell_count.py $(B)/synth_stat.json \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(B)/synth_cells.rpt

$(B)/floorplan.odb: $(B)/floorplan.stamp
	@mkdir -p $(LOGS)
	$(call TIMED,floorplan) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/floorplan.log; exit 1; }

$(B)/scan.odb: $(B)/scan.stamp
	$(call TIMED,scan) $(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 \
	  || { tail -20 $(LOGS)/scan.log; exit 1; }

$(B)/pdn.odb: $(B)/pdn.stamp
	$(call TIMED,pdn) $(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 \
	  || { tail -20 $(LOGS)/pdn.log; exit 1; }

# Global placement and the repairs run in two sessions (see place_repair.tcl)
$(B)/placed.odb: $(B)/place.stamp
	$(call TIMED,place) $(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 \
	  || { tail -20 $(LOGS)/place.log; exit 1; }
	$(call TIMED,place_repair) $(OPENROAD) flow/place_repair.tcl > $(LOGS)/place_repair.log 2>&1 \
	  || { tail -20 $(LOGS)/place_repair.log; exit 1; }

# Each mode is timed in a session of its own, so no constraints mix
$(B)/timing_%.rpt: $(B)/timing_%.stamp
	MODE=$* SDC=$(if $(filter func,$*),$(SDC_FILE),$(MBIST_SDC)) \
	  $(call TIMED,timing_$*) $(OPENROAD) flow/report_timing.tcl > $(LOGS)/timing_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/timing_$*.log; exit 1; }

$(B)/stitch.odb: $(B)/stitch.stamp
	$(call TIMED,stitch) $(OPENROAD) flow/stitch.tcl > $(LOGS)/stitch.log 2>&1 \
	  || { tail -20 $(LOGS)/stitch.log; exit 1; }

$(B)/placed.png: $(B)/picture.stamp
	$(call TIMED,picture) $(PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree, routing and layout
# ----------------------------------------------------------------------------

BACKEND      := openroad -exit -no_init -threads 8
MODES        := func mbist shift
FINAL_TIMING := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(B)/final_timing_$(mode)_$(corner).rpt))

# The routed reports are named here, below the stage targets that list them
route: $(FINAL_TIMING)
KIT          := $(PDK_ROOT)/ihp-sg13g2
KIT_KLAYOUT  := $(KIT)/libs.tech/klayout
KIT_LEFS     := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
                $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
KIT_GDS      := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
                $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
KIT_SCRIPT    = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/$(1)

$(B)/cts.stamp: $(B)/stitch.odb FORCE
	@$(STAMP) $@ $< $(SDC_ALL) flow/cts.tcl flow/clock_trunk.tcl flow/read_constraints.tcl flow/views.tcl \
	  "$(CONFIG):Kit views,Synthesis,Placement,Clock tree"

$(B)/groute.stamp: $(B)/cts.odb FORCE
	@$(STAMP) $@ $< $(SDC_ALL) flow/groute.tcl flow/read_constraints.tcl flow/views.tcl \
	  "$(CONFIG):Kit views,Synthesis,Placement,Clock tree,Routing"

$(B)/droute.stamp: $(B)/groute.odb FORCE
	@$(STAMP) $@ $< flow/droute.tcl flow/views.tcl "$(CONFIG):Kit views,Routing"

ECO_FILES := $(SDC_ALL) flow/eco.tcl flow/eco_route.tcl flow/antenna_buffers.tcl flow/port_layer.tcl flow/extract.tcl flow/read_constraints.tcl flow/views.tcl \
  "$(CONFIG):Kit views,Synthesis,Placement,Clock tree,Routing,Routed ECO"

$(B)/eco1.stamp: $(B)/route.odb $(B)/route.spef FORCE
	@$(STAMP) $@ $(B)/route.odb $(B)/route_slow.spef $(B)/route_fast.spef $(ECO_FILES)

$(B)/eco2.stamp: $(B)/eco1.odb $(B)/eco1.spef FORCE
	@$(STAMP) $@ $(B)/eco1.odb $(B)/eco1_slow.spef $(B)/eco1_fast.spef $(ECO_FILES)

$(B)/eco3.stamp: $(B)/eco2.odb $(B)/eco2.spef FORCE
	@$(STAMP) $@ $(B)/eco2.odb $(B)/eco2_slow.spef $(B)/eco2_fast.spef $(B)/eco2_drc.rpt $(SDC_ALL) flow/eco_final.tcl \
	  flow/eco_route.tcl flow/antenna_buffers.tcl flow/port_layer.tcl flow/extract.tcl flow/read_constraints.tcl flow/views.tcl \
	  "$(CONFIG):Kit views,Synthesis,Placement,Clock tree,Routing,Routed ECO,Final ECO"

$(B)/markers.stamp: $(B)/eco3.odb $(B)/eco3.spef FORCE
	@$(STAMP) $@ $< $(B)/eco3_slow.spef $(B)/eco3_fast.spef $(B)/eco3_drc.rpt $(SDC_ALL) flow/eco_markers.tcl flow/antenna_buffers.tcl \
	  flow/read_constraints.tcl flow/views.tcl "$(CONFIG):Kit views,Routing,Routed ECO"

# A second pass of the same stage takes what the first one's route disturbed
$(B)/markers2.stamp: $(B)/eco4.odb $(B)/eco4.spef FORCE
	@$(STAMP) $@ $< $(B)/eco4_slow.spef $(B)/eco4_fast.spef $(B)/eco4_drc.rpt $(SDC_ALL) flow/eco_markers.tcl flow/antenna_buffers.tcl \
	  flow/read_constraints.tcl flow/views.tcl "$(CONFIG):Kit views,Routing,Routed ECO"

$(B)/final_fixes.stamp: $(B)/eco5.odb FORCE
	@$(STAMP) $@ $< $(B)/eco5_drc.rpt flow/final_fixes.tcl flow/views.tcl "$(CONFIG):Kit views,Power grid"

$(B)/ir_eco.stamp: $(B)/fixed.odb FORCE
	@$(STAMP) $@ $< flow/ir_eco.tcl "$(CONFIG):Power grid,Routed grid"

$(B)/final_timing.stamp: $(B)/final.odb $(B)/final.spef FORCE
	@$(STAMP) $@ $< $(B)/final.spef $(SDC_ALL) flow/final_timing.tcl flow/parasitics.tcl flow/read_constraints.tcl \
	  "$(CONFIG):Kit views,Clock tree,Routing"

$(B)/clock_report.stamp: $(B)/final.odb $(B)/final.spef FORCE
	@$(STAMP) $@ $< $(B)/final.spef $(SDC_ALL) flow/clock_report.tcl flow/parasitics.tcl flow/read_constraints.tcl \
	  "$(CONFIG):Kit views,Placement,Clock tree,Routing"

$(B)/gds.stamp: $(B)/final.odb FORCE
	@$(STAMP) $@ $< $(B)/final.def flow/gds.py flow/seal_check.py flow/fill_feol.py $(KIT_LEFS) $(KIT_GDS)

$(B)/cts.odb: $(B)/cts.stamp
	$(call TIMED,cts) $(BACKEND) flow/cts.tcl > $(LOGS)/cts.log 2>&1 \
	  || { tail -20 $(LOGS)/cts.log; exit 1; }

$(B)/groute.odb: $(B)/groute.stamp
	$(call TIMED,groute) $(BACKEND) flow/groute.tcl > $(LOGS)/groute.log 2>&1 \
	  || { tail -20 $(LOGS)/groute.log; exit 1; }

# droute.tcl writes route.odb, route.def and route.v together
$(B)/route.odb: $(B)/droute.stamp
	$(call TIMED,droute) $(BACKEND) flow/droute.tcl > $(LOGS)/droute.log 2>&1 \
	  || { tail -20 $(LOGS)/droute.log; exit 1; }

# extract.tcl writes STAGE.spef and a copy per corner, STAGE_CORNER.spef
$(B)/%.spef: $(B)/%.odb
	STAGE=$* $(call TIMED,extract_$*) $(BACKEND) flow/extract.tcl > $(LOGS)/extract_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/extract_$*.log; exit 1; }

# Each ECO round repairs the netlist in one session, and eco_route.tcl
# routes the changed nets in the next. Round 1 works on the extraction of
# the detailed route and writes eco1.odb, round 2 on the extraction of
# round 1's route and writes eco2.odb. eco_final.tcl repairs what still
# misses on the extraction of round 2's route and writes eco3.odb through
# the same route script. eco_markers.tcl routes again the nets left in its
# router markers and splits nets near the slew limit, in two passes that
# write eco4.odb and eco5.odb, final_fixes.tcl writes fixed.odb,
# and the IR ECO on the top metals final.odb, final.def and final.v.
ECO_ROUND = ECO_ROUND=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(call TIMED,eco$(1)_main) $(BACKEND) flow/eco.tcl \
	  > $(LOGS)/eco$(1)_main.log 2>&1 || { tail -20 $(LOGS)/eco$(1)_main.log; exit 1; }; \
	ECO_OUT=$(3) $(call TIMED,eco$(1)_route) $(BACKEND) flow/eco_route.tcl \
	  > $(LOGS)/eco$(1)_route.log 2>&1 || { tail -20 $(LOGS)/eco$(1)_route.log; exit 1; }

$(B)/eco1.odb: $(B)/eco1.stamp
	$(call ECO_ROUND,1,route,eco1)

$(B)/eco2.odb: $(B)/eco2.stamp
	$(call ECO_ROUND,2,eco1,eco2)

$(B)/eco3.odb: $(B)/eco3.stamp
	ECO_IN=eco2 ECO_OUT=eco3 $(call TIMED,eco3_main) $(BACKEND) flow/eco_final.tcl \
	  > $(LOGS)/eco3_main.log 2>&1 || { tail -20 $(LOGS)/eco3_main.log; exit 1; }; \
	ECO_OUT=eco3 $(call TIMED,eco3_route) $(BACKEND) flow/eco_route.tcl \
	  > $(LOGS)/eco3_route.log 2>&1 || { tail -20 $(LOGS)/eco3_route.log; exit 1; }

$(B)/eco4.odb: $(B)/markers.stamp
	MARKER_IN=eco3 MARKER_OUT=eco4 $(call TIMED,eco4) $(BACKEND) flow/eco_markers.tcl > $(LOGS)/eco4.log 2>&1 \
	  || { tail -20 $(LOGS)/eco4.log; exit 1; }

$(B)/eco5.odb: $(B)/markers2.stamp
	MARKER_IN=eco4 MARKER_OUT=eco5 $(call TIMED,eco5) $(BACKEND) flow/eco_markers.tcl > $(LOGS)/eco5.log 2>&1 \
	  || { tail -20 $(LOGS)/eco5.log; exit 1; }

$(B)/fixed.odb: $(B)/final_fixes.stamp
	FIX_IN=eco5 FIX_OUT=fixed $(call TIMED,final_fixes) $(BACKEND) flow/final_fixes.tcl > $(LOGS)/final_fixes.log 2>&1 \
	  || { tail -20 $(LOGS)/final_fixes.log; exit 1; }

$(B)/final.odb: $(B)/ir_eco.stamp
	IR_IN=fixed IR_OUT=final $(call TIMED,ir_eco) $(BACKEND) flow/ir_eco.tcl > $(LOGS)/ir_eco.log 2>&1 \
	  || { tail -20 $(LOGS)/ir_eco.log; exit 1; }

# Each mode and corner is timed in a session of its own
$(B)/final_timing_%.rpt: $(B)/final_timing.stamp
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	  $(call TIMED,final_timing_$*) $(BACKEND) flow/final_timing.tcl > $(LOGS)/final_timing_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/final_timing_$*.log; exit 1; }

# Every mode and corner is reported before a missed target fails the step
CLOCK_REPORTS := $(foreach mode,$(MODES),$(foreach corner,slow typ fast,$(mode)_$(corner)))

$(B)/clock_report.txt: $(B)/clock_report.stamp
	missed=0; \
	for report in $(CLOCK_REPORTS); do \
	  MODE=$${report%_*} CORNER=$${report#*_} STAGE=final $(call TIMED,clock_report_$$report) \
	    $(BACKEND) flow/clock_report.tcl > $(LOGS)/clock_report_$$report.log 2>&1 \
	    || { tail -3 $(LOGS)/clock_report_$$report.log; missed=1; }; \
	done; \
	cat $(foreach report,$(CLOCK_REPORTS),$(B)/clock_$(report).rpt) > $(B)/clock_report.tmp && \
	[ $$missed -eq 0 ] && mv $(B)/clock_report.tmp $@

# Stream, seal ring and fill, each in the top cell. The kit's fill leaves
# out Activ and GatPoly, whose step takes too long on a die of this size,
# and fill_feol.py draws them and refills the metals to their densities.
# The kit's seal ring script draws its width along y, so it gets the die's
# height as its width, and seal_check.py holds the ring to the die.
$(B)/final.gds: $(B)/gds.stamp
	@mkdir -p $(B)/gds
	$(call TIMED,gds) klayout -b -r flow/gds.py \
	  -rd tech_file=$(KIT_KLAYOUT)/tech/sg13g2.lyt -rd map_file=$(KIT_KLAYOUT)/tech/sg13g2.map \
	  -rd def_file=$(B)/final.def -rd "lef_files=$(KIT_LEFS)" -rd "gds_files=$(KIT_GDS)" \
	  -rd top_cell=$(DESIGN) -rd output=$(B)/gds/streamed.gds > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	set -- $$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(B)/final.def); \
	  $(call TIMED,sealring) $(call KIT_SCRIPT,sealring.py) -rd width=$$2 -rd height=$$1 \
	  -rd input=$(B)/gds/streamed.gds -rd output=$(B)/gds/sealed.gds > $(LOGS)/sealring.log 2>&1 \
	  || { tail -20 $(LOGS)/sealring.log; exit 1; }
	klayout -b -r flow/seal_check.py -rd input=$(B)/gds/sealed.gds -rd def_file=$(B)/final.def \
	  -rd cell=sealring > $(LOGS)/seal_check.log 2>&1 || { cat $(LOGS)/seal_check.log; exit 1; }
	$(call TIMED,fill) $(call KIT_SCRIPT,filler.py) -rd output_file=$(B)/gds/filled.gds -rd no_activ \
	  $(B)/gds/sealed.gds > $(LOGS)/fill.log 2>&1 \
	  || { tail -20 $(LOGS)/fill.log; exit 1; }
	$(call TIMED,fill_feol) klayout -b -r flow/fill_feol.py -rd input=$(B)/gds/filled.gds -rd output=$@ \
	  -rd rules=$(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json -rd top_cell=$(DESIGN) \
	  > $(LOGS)/fill_feol.log 2>&1 || { tail -20 $(LOGS)/fill_feol.log; exit 1; }

# Sign-off's DRC reads no cut inside a pad, so the pad ring, cut from the
# GDS with what touches it, goes through the kit's main and maximal decks
# here: on the final GDS at sign-off, and on the power grid stage in CI
PAD_COUNT    := 92
PAD_RING_DRC  = klayout -b -r flow/pad_ring_drc.py -rd gds=$(1) -rd top_cell=$(DESIGN) -rd margin_um=5 \
  -rd expected_pads=$(PAD_COUNT) -rd out_dir=$(2) -rd drc_dir=$(KIT_KLAYOUT)/tech/drc \
  -rd klayout_path=$(KIT_KLAYOUT) -rd threads=$(THREADS)

$(B)/pdn.gds: $(B)/pdn.odb flow/pdn_def.tcl flow/gds.py
	$(OPENROAD) flow/pdn_def.tcl > $(LOGS)/pdn_def.log 2>&1 || { tail -20 $(LOGS)/pdn_def.log; exit 1; }
	klayout -b -r flow/gds.py \
	  -rd tech_file=$(KIT_KLAYOUT)/tech/sg13g2.lyt -rd map_file=$(KIT_KLAYOUT)/tech/sg13g2.map \
	  -rd def_file=$(B)/pdn.def -rd "lef_files=$(KIT_LEFS)" -rd "gds_files=$(KIT_GDS)" \
	  -rd top_cell=$(DESIGN) -rd output=$@ > $(LOGS)/pdn_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/pdn_gds.log; exit 1; }

.PHONY: pad-drc pad-drc-pdn
pad-drc: $(B)/final.gds
	$(call PAD_RING_DRC,$<,$(B)/pad_drc)

pad-drc-pdn: $(B)/pdn.gds
	$(call PAD_RING_DRC,$<,$(B)/pad_drc_pdn)

runs/final_chip.png: $(B)/final.odb flow/final_picture.tcl
	$(PICTURE) flow/final_picture.tcl > $(LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/final_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

floorplan-check: $(B)/placed.odb
	openroad -python -exit flow/check_floorplan.py --floorplan $(B)/floorplan.odb --placed $(B)/placed.odb

stitch-check: $(B)/stitch.odb
	openroad -python -exit flow/check_floorplan.py --floorplan $(B)/floorplan.odb --placed $(B)/stitch.odb \
	  --stage stitched

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT    := build/signoff_full
SIGNOFF_CHECKS := signoff-run route-opens scan-sim bist-sim hold-share utilization clock-report ir-map fourstate floorplan-check pad-drc

.PHONY: signoff signoff-run route-opens scan-sim hold-share utilization clock-report ir-map

# Every check runs even after one fails, one at a time and in this order,
# because ir-map reads the sign-off run's folder
signoff: route gds
	$(MAKE) -k -j1 $(SIGNOFF_CHECKS)

# The run writes its figures to runs/signoff.csv, which the record check reads
SIGNOFF_FLAGS ?= --record

signoff-run:
	signoff run signoff/$(DESIGN).toml -D build=$(B) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

scan-sim:
	tests/scan/run_scan.sh $(B)/final.v $(B)/chains.json $(B)/scan_sim

route-opens:
	openroad -python -exit flow/route_opens.py $(B)/final.odb

hold-share:
	openroad -python -exit flow/hold_share.py $(B)/final.odb

utilization:
	openroad -python -exit flow/utilization.py $(B)/floorplan.odb $(B)/placed.odb $(B)/final.odb

ir-map:
	python3 flow/ir_map.py $(SIGNOFF_OUT) $(SIGNOFF_OUT)/ir_map.png

# Maps of the worse rail before and after the top-metal IR ECO, for runs/:
# the database ahead of ir_eco.tcl gets a power, ir and slack run of its
# own, and final.odb is read from the sign-off run of the build
IR_BEFORE     := $(B)/ir_before
IR_BEFORE_OUT := build/signoff_ir_before

# Worst setup and hold path of each mode from the sign-off run, for runs/
.PHONY: ir-maps worst-paths
worst-paths:
	python3 flow/worst_paths.py $(SIGNOFF_OUT) $(notdir $(SIGNOFF_OUT)) runs/$(notdir $(SIGNOFF_OUT))_paths.rst

ir-maps:
	mkdir -p $(IR_BEFORE)
	ln -sfn ../fixed.odb $(IR_BEFORE)/final.odb
	ln -sfn ../synth.v $(IR_BEFORE)/synth.v
	ln -sfn ../final.gds $(IR_BEFORE)/final.gds
	signoff run signoff/$(DESIGN).toml -D build=$(IR_BEFORE) -j $(THREADS) --only power,ir,slack --out $(IR_BEFORE_OUT)
	python3 flow/ir_map.py $(IR_BEFORE_OUT) runs/ir_hotspot.png --rails --name ir_before --database $(B)/fixed.odb
	python3 flow/ir_map.py $(SIGNOFF_OUT) runs/ir_map.png --rails --name $(notdir $(SIGNOFF_OUT)) --database $(B)/final.odb

clean:
	rm -rf $(B)

FORCE:

# ----------------------------------------------------------------------------
# Targets kept beside their sources
# ----------------------------------------------------------------------------

include $(wildcard model/*.mk tests/*/*.mk) flow/handoff.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

ci:
	bash tests/ci.sh
