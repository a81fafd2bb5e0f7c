# ------------------------------------------------------------------
# route.mk
# Clock tree, routing and finishing stages
# ------------------------------------------------------------------

PNR_DIR      ?= build/pnr
ROUTE_DIR    := build/route
OPENROAD     ?= openroad
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit

SDC ?= constraints/tenaya_dls_flow.sdc
ROUTE_SDC := $(SDC) constraints/tenaya_dls_common.tcl

.PHONY: cts grt route eco finish layout-image

cts:    $(ROUTE_DIR)/cts.odb
grt:    $(ROUTE_DIR)/grt.odb
route:  $(ROUTE_DIR)/route.odb
eco:    $(ROUTE_DIR)/eco.odb
finish: $(ROUTE_DIR)/final.odb
layout-image: $(ROUTE_DIR)/final.png

# ==================================================================
# Settings by stage
# ==================================================================

# As in pnr.mk: each stage depends only on the sections of
# flow/config.tcl that it reads, each kept in a file that is rewritten
# only when its text changes.
ROUTE_SECTIONS_cts    := |Design and kit|Placement|Clock tree|
ROUTE_SECTIONS_grt    := |Design and kit|Placement|Clock tree|Global route|
ROUTE_SECTIONS_route  := |Design and kit|Global route|Detailed route|
ROUTE_SECTIONS_eco    := |Design and kit|Placement|Clock tree|Global route|Detailed route|ECO|Power grid|Finish|
ROUTE_SECTIONS_finish := |Design and kit|Power grid|Clock tree|Finish|

$(ROUTE_DIR)/settings/%.tcl: flow/config.tcl
	@mkdir -p $(@D); \
	  awk -v keep='$(ROUTE_SECTIONS_$*)' \
	    '/^# =+$$/ { rule = !rule; next } rule { title = substr($$0, 3); next } index(keep, "|" title "|")' \
	    $< > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi

# ==================================================================
# Stages
# ==================================================================

# The placed database is copied at the start, so that a run keeps its
# own input while placement is rebuilt. 'make -o build/route/place_start.odb'
# holds an earlier copy.
$(ROUTE_DIR)/place_start.odb: $(PNR_DIR)/place.odb
	@mkdir -p $(@D)
	cp $< $@

# A failed stage leaves no database behind, and shows its log's end
define route_stage
	@rm -f $(2)
	$(OPENROAD_RUN) flow/$(1).tcl > $(ROUTE_DIR)/$(1).log 2>&1 || (tail -20 $(ROUTE_DIR)/$(1).log; exit 1)
	@grep -E "^$(1): " $(ROUTE_DIR)/$(1).log || true
endef

$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/place_start.odb $(ROUTE_SDC) flow/cts.tcl \
                      $(ROUTE_DIR)/settings/cts.tcl
	$(call route_stage,cts,$@)

$(ROUTE_DIR)/grt.odb: $(ROUTE_DIR)/cts.odb $(ROUTE_SDC) flow/grt.tcl \
                      $(ROUTE_DIR)/settings/grt.tcl
	$(call route_stage,grt,$@)

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/grt.odb flow/drt.tcl $(ROUTE_DIR)/settings/route.tcl
	$(call route_stage,drt,$@)

# The repair leaves eco.odb behind alone when there is nothing to repair,
# and a list of threshold swaps when swaps alone mend hold and port skew,
# which flow/eco_swap.tcl makes on route.odb. Otherwise flow/eco_route.sh
# routes the touched nets, then those and the nets of pins without
# access, then every wire on its guides.
ECO_MARKER_LIMIT = $$(awk '$$2 == "eco_marker_limit" { print $$3 }' $(ROUTE_DIR)/settings/eco.tcl)

$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/route.odb $(ROUTE_SDC) flow/eco.tcl flow/eco_swap.tcl flow/eco_route.tcl \
                      flow/eco_route.sh $(ROUTE_DIR)/settings/eco.tcl
	@rm -f $@ $(ROUTE_DIR)/eco_repaired.odb $(ROUTE_DIR)/eco_failed.odb $(ROUTE_DIR)/eco_route*.log
	$(OPENROAD_RUN) flow/eco.tcl > $(ROUTE_DIR)/eco.log 2>&1 || (tail -20 $(ROUTE_DIR)/eco.log; exit 1)
	@grep -E "^eco: " $(ROUTE_DIR)/eco.log
	@if [ ! -f $@ ] && [ -f $(ROUTE_DIR)/eco_swaps.txt ]; then \
	  $(OPENROAD_RUN) flow/eco_swap.tcl > $(ROUTE_DIR)/eco_swap.log 2>&1 || (tail -20 $(ROUTE_DIR)/eco_swap.log; exit 1); \
	  grep -E "^eco_swap: " $(ROUTE_DIR)/eco_swap.log; \
	fi
	@if [ ! -f $@ ]; then sh flow/eco_route.sh $(ROUTE_DIR) $(ECO_MARKER_LIMIT); fi

$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/eco.odb $(ROUTE_SDC) flow/finish.tcl \
                        $(ROUTE_DIR)/settings/finish.tcl
	$(call route_stage,finish,$@)

# Floorplan picture of the final database with the cells coloured by
# unit. runs/layout.png is copied from it by hand, made with
# LAYOUT_IMAGE_RUN set to the run's name. KLayout runs with an offscreen
# GUI platform because Qt draws the labels.
LAYOUT_IMAGE_RUN ?= $(ROUTE_DIR)/final.odb

$(ROUTE_DIR)/final.png: $(ROUTE_DIR)/final.odb flow/config.tcl flow/floorplan_image.tcl flow/layout_image.py
	@rm -f $@
	LAYOUT_IMAGE_RUN="$(LAYOUT_IMAGE_RUN)" $(OPENROAD_RUN) flow/floorplan_image.tcl \
	  > $(ROUTE_DIR)/floorplan_image.log 2>&1 || (tail -20 $(ROUTE_DIR)/floorplan_image.log; exit 1)
	@grep -E "^floorplan_image: " $(ROUTE_DIR)/floorplan_image.log
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_image.py \
	  -rd shapes=$(ROUTE_DIR)/final_shapes.txt -rd image=$@ -rd width=800
