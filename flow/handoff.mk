# ============================================================================
# handoff.mk: hand-off views and pad list of the final chip
# ============================================================================

.PHONY: views pads

VIEWS        := $(B)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func mbist shift

VIEW_LEF     := $(VIEWS)/$(DESIGN).lef
VIEW_NETLIST := $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v
VIEW_SPEF    := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
VIEW_LIB     := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
VIEW_SDC     := $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc)
VIEW_GDS     := $(VIEWS)/$(DESIGN).gds
VIEW_CHAINS  := $(VIEWS)/$(DESIGN)_chains.json

views: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_SDC) $(VIEW_GDS) $(VIEW_CHAINS)

# The views are taken from the final database and GDS as they stand and
# never rebuild them, so that every view is of the chip that was signed
# off. Each stamp stops the build when its input is missing.
NEED = test -f $(1) || { echo "handoff: no $(1), which make $(2) builds"; exit 1; }

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

$(B)/views_lef.stamp: FORCE
	@$(call NEED,$(B)/final.odb,route)
	@$(STAMP) $@ $(B)/final.odb flow/handoff_lef.tcl flow/port_layer.tcl

$(B)/views_netlist.stamp: FORCE
	@$(call NEED,$(B)/final.odb,route)
	@$(STAMP) $@ $(B)/final.odb flow/handoff_netlist.tcl

$(B)/views_spef.stamp: FORCE
	@$(call NEED,$(B)/final.odb,route)
	@$(STAMP) $@ $(B)/final.odb flow/handoff_spef.tcl "$(CONFIG):Routing"

$(B)/views_liberty.stamp: FORCE
	@$(call NEED,$(B)/final.odb,route)
	@$(STAMP) $@ $(B)/final.odb $(SDC_ALL) flow/handoff_liberty.tcl flow/read_constraints.tcl \
	  "$(CONFIG):Kit views,Clock tree"

$(B)/views_sdc.stamp: FORCE
	@$(call NEED,$(B)/final.odb,route)
	@$(STAMP) $@ $(B)/final.odb $(SDC_ALL) flow/handoff_sdc.tcl flow/read_constraints.tcl \
	  "$(CONFIG):Kit views"

$(B)/views_gds.stamp: FORCE
	@$(call NEED,$(B)/final.gds,gds)
	@$(STAMP) $@ $(B)/final.gds

$(B)/views_chains.stamp: FORCE
	@$(call NEED,$(B)/chains.json,stitch)
	@$(STAMP) $@ $(B)/chains.json

$(B)/pads.stamp: FORCE
	@$(call NEED,$(B)/floorplan.odb,floorplan)
	@$(STAMP) $@ $(B)/floorplan.odb flow/pad_list.py

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(VIEW_LEF): $(B)/views_lef.stamp
	@mkdir -p $(LOGS) $(VIEWS)
	$(call TIMED,views_lef) $(BACKEND) flow/handoff_lef.tcl > $(LOGS)/views_lef.log 2>&1 \
	  || { tail -20 $(LOGS)/views_lef.log; exit 1; }

$(VIEW_NETLIST) &: $(B)/views_netlist.stamp
	@mkdir -p $(LOGS) $(VIEWS)
	$(call TIMED,views_netlist) $(BACKEND) flow/handoff_netlist.tcl > $(LOGS)/views_netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/views_netlist.log; exit 1; }

# One extraction writes the SPEF of every corner
$(VIEW_SPEF) &: $(B)/views_spef.stamp
	@mkdir -p $(LOGS) $(VIEWS)
	$(call TIMED,views_spef) $(BACKEND) flow/handoff_spef.tcl > $(LOGS)/views_spef.log 2>&1 \
	  || { tail -20 $(LOGS)/views_spef.log; exit 1; }

# Each corner is modelled in a session of its own
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(B)/views_liberty.stamp
	@mkdir -p $(LOGS)
	CORNER=$* $(call TIMED,views_lib_$*) $(BACKEND) flow/handoff_liberty.tcl > $(LOGS)/views_lib_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/views_lib_$*.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.sdc: $(B)/views_sdc.stamp
	@mkdir -p $(LOGS) $(VIEWS)
	MODE=$* $(call TIMED,views_sdc_$*) $(BACKEND) flow/handoff_sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/views_sdc_$*.log; exit 1; }

$(VIEW_GDS): $(B)/views_gds.stamp
	@mkdir -p $(VIEWS)
	cp $(B)/final.gds $@

# Scan chains in shift order, for the tester
$(VIEW_CHAINS): $(B)/views_chains.stamp
	@mkdir -p $(VIEWS)
	cp $(B)/chains.json $@

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

pads: doc/pads.rst

doc/pads.rst: $(B)/pads.stamp
	openroad -python -exit flow/pad_list.py $(B)/floorplan.odb $@
