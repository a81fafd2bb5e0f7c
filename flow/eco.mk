# ------------------------------------------------------------------
# eco.mk
# Clipped-count ECO on the frozen routed database
# ------------------------------------------------------------------

ECO_DIR       := $(BUILD)/eco1
ECO_SOURCE    := $(ECO_DIR)/src
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CONFIG    := signoff/tenaya_dls_eco1.toml
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_TREE      := rtl tb model tests design.json
ECO_TREE_FILES := $(shell find rtl tb model tests -type f 2>/dev/null) design.json
ECO_RUN        = ECO_DIR=$(ECO_DIR) $(OPENROAD) -no_init -no_splash -exit

.PHONY: eco-source eco-synth eco-patch eco1 eco-image eco-views eco-checks eco-signoff-function

eco-source: $(ECO_DIR)/design.json
eco-synth:  $(ECO_SYNTH_DIR)/tenaya_dls.v
eco-patch:  $(ECO_DIR)/patch.tcl
eco1:       $(ECO_ROUTE_DIR)/final.odb
eco-image:  $(ECO_ROUTE_DIR)/eco1.png

# ==================================================================
# Patched source
# ==================================================================

# The frozen tree is copied and patched, and the copy's cases are
# generated again by its own model. Its design.json names the copy's
# files from the project's root.
$(ECO_DIR)/design.json: $(ECO_PATCHES) $(ECO_TREE_FILES) scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREE) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py > /dev/null
	$(PYTHON) scripts/eco_design.py --source $(ECO_SOURCE) > $@.tmp
	mv $@.tmp $@

# The frozen synthesis script on the patched RTL, with synth.mk's
# settings and the frozen run's merged Liberty
$(ECO_SYNTH_DIR)/tenaya_dls.v: $(ECO_DIR)/design.json flow/synth.tcl $(SYNTH_MERGED_LIB)
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=$(SYNTH_TOP) \
	SYNTH_DIR=$(ECO_SYNTH_DIR) \
	SYNTH_LIB=$(SYNTH_MERGED_LIB) \
	SYNTH_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)" \
	FLOW_HOME=$(FLOW_HOME) \
	YOSYS_MAX_THREADS=4 \
	yosys -q -l $(ECO_SYNTH_DIR)/synth.log -c flow/synth.tcl

# ==================================================================
# Layout
# ==================================================================

# The cones that differ between the two syntheses, with the nets that the
# frozen routed netlist still has
$(ECO_DIR)/patch.tcl: $(SYNTH_DIR)/$(SYNTH_TOP).v $(ECO_SYNTH_DIR)/tenaya_dls.v $(ROUTE_DIR)/final.odb \
                      scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --frozen $(SYNTH_DIR)/$(SYNTH_TOP).v \
	  --patched $(ECO_SYNTH_DIR)/tenaya_dls.v --routed $(ROUTE_DIR)/final.v \
	  --liberty $(SYNTH_MERGED_LIB) $(SYNTH_MACRO_LIBS) \
	  --output $@ --report $(ECO_DIR)/patch.txt

ECO_STAGE_FILES := flow/config.tcl flow/eco1_config.tcl flow/scan.tcl $(ROUTE_SDC)

$(ECO_ROUTE_DIR)/eco1_patched.odb: $(ROUTE_DIR)/final.odb $(ECO_DIR)/patch.tcl flow/eco1_patch.tcl \
                                   $(ECO_STAGE_FILES)
	@mkdir -p $(@D)
	@rm -f $@
	$(ECO_RUN) flow/eco1_patch.tcl > $(ECO_ROUTE_DIR)/eco1_patch.log 2>&1 \
	  || (tail -20 $(ECO_ROUTE_DIR)/eco1_patch.log; exit 1)
	@grep -E "^eco1_patch: [0-9a-z ,]*(added|removed|after|runtime|fill)" $(ECO_ROUTE_DIR)/eco1_patch.log

# The new and changed nets around the held start wires, in rounds that
# take over the start nets in the way, and every wire again on its
# guides when the last round still leaves markers
$(ECO_ROUTE_DIR)/eco_routed.odb: $(ECO_ROUTE_DIR)/eco1_patched.odb flow/eco1_held_route.py \
                                 flow/eco1_held_merge.py flow/eco1_def_wires.py flow/eco1_route.tcl \
                                 flow/config.tcl flow/eco1_config.tcl
	@rm -f $@ $(ECO_ROUTE_DIR)/eco1_release.txt $(ECO_ROUTE_DIR)/eco1_held_*.log $(ECO_ROUTE_DIR)/eco1_route_all.log \
	  $(ECO_ROUTE_DIR)/eco1_merge_drc.rpt $(ECO_ROUTE_DIR)/eco1_special.txt
	@rounds=$$(sed -n 's/^set eco_held_rounds *//p' flow/eco1_config.tcl); round=1; \
	while :; do \
	  log=$(ECO_ROUTE_DIR)/eco1_held_$$round.log; \
	  ECO_DIR=$(ECO_DIR) $(OPENROAD) -python -no_init -no_splash -exit flow/eco1_held_route.py > $$log 2>&1; \
	  status=$$?; \
	  grep -hE "^eco1_held_route: " $$log; \
	  if [ $$status -eq 0 ]; then \
	    merge_log=$(ECO_ROUTE_DIR)/eco1_held_merge_$$round.log; \
	    ECO_DIR=$(ECO_DIR) $(OPENROAD) -python -no_init -no_splash -exit flow/eco1_held_merge.py \
	      > $$merge_log 2>&1; \
	    status=$$?; \
	    grep -hE "^eco1_held_merge: " $$merge_log; \
	    if [ $$status -eq 0 ]; then exit 0; fi; \
	    log=$$merge_log; \
	  fi; \
	  if [ $$status -ne 3 ]; then tail -20 $$log; exit 1; fi; \
	  if [ $$round -ge $$rounds ]; then break; fi; \
	  round=$$((round + 1)); \
	done; \
	echo "eco1: markers left after $$rounds held-net rounds, every wire is routed again"; \
	$(ECO_RUN) flow/eco1_route.tcl > $(ECO_ROUTE_DIR)/eco1_route_all.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE_DIR)/eco1_route_all.log; exit 1; }; \
	grep -E "^eco1_route: " $(ECO_ROUTE_DIR)/eco1_route_all.log

# Threshold swaps for setup, found on the extracted routed database and
# made on the routed one
$(ECO_ROUTE_DIR)/eco.odb: $(ECO_ROUTE_DIR)/eco_routed.odb flow/eco1_timing.tcl flow/eco1_swap.tcl \
                          flow/config.tcl flow/eco1_config.tcl $(ROUTE_SDC)
	@rm -f $@
	$(ECO_RUN) flow/eco1_timing.tcl > $(ECO_ROUTE_DIR)/eco1_timing.log 2>&1 \
	  || (tail -20 $(ECO_ROUTE_DIR)/eco1_timing.log; exit 1)
	@grep -E "^eco1_timing: " $(ECO_ROUTE_DIR)/eco1_timing.log
	$(ECO_RUN) flow/eco1_swap.tcl > $(ECO_ROUTE_DIR)/eco1_swap.log 2>&1 \
	  || (tail -20 $(ECO_ROUTE_DIR)/eco1_swap.log; exit 1)
	@grep -E "^eco1_swap: " $(ECO_ROUTE_DIR)/eco1_swap.log

# The frozen finish stage, on the ECO's folder
$(ECO_ROUTE_DIR)/final.odb: $(ECO_ROUTE_DIR)/eco.odb flow/finish.tcl flow/config.tcl
	@rm -f $@
	ROUTE_DIR=$(ECO_ROUTE_DIR) $(OPENROAD) -no_init -no_splash -exit flow/finish.tcl \
	  > $(ECO_ROUTE_DIR)/finish.log 2>&1 || (tail -20 $(ECO_ROUTE_DIR)/finish.log; exit 1)
	@grep -E "^finish: " $(ECO_ROUTE_DIR)/finish.log

# Picture of the new cells and of the nets that the ECO routed
$(ECO_ROUTE_DIR)/eco1.png: $(ECO_ROUTE_DIR)/final.odb flow/eco1_image.py flow/layout_image.py
	@rm -f $@
	ECO_DIR=$(ECO_DIR) $(OPENROAD) -python -no_init -no_splash -exit flow/eco1_image.py \
	  > $(ECO_ROUTE_DIR)/eco1_image.log 2>&1 || (tail -20 $(ECO_ROUTE_DIR)/eco1_image.log; exit 1)
	@grep -E "^eco1_image: " $(ECO_ROUTE_DIR)/eco1_image.log
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_image.py \
	  -rd shapes=$(ECO_ROUTE_DIR)/eco1_shapes.txt -rd image=$@ -rd width=800

# ==================================================================
# Checks and views
# ==================================================================

# The project's own scripts on the ECO'd block
eco-checks: $(ECO_ROUTE_DIR)/final.odb
	FOUR_STATE_RTL=$(ECO_SOURCE)/rtl FOUR_STATE_OUT=$(CURDIR)/$(ECO_DIR)/fourstate sh scripts/four_state.sh
	CHECK_DB=$(ECO_ROUTE_DIR)/final.odb CHECK_UTILIZATION=report $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(ECO_DIR)/check_floorplan.log 2>&1 \
	  || (grep -E "^(FAIL|fail|check_floorplan)" $(ECO_DIR)/check_floorplan.log; exit 1)
	@grep -E "^(pass|info|check_floorplan)" $(ECO_DIR)/check_floorplan.log
	CHECK_DB=$(ECO_ROUTE_DIR)/final.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_vt.tcl
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ECO_ROUTE_DIR)/final.v CHAINS=$(ECO_DIR)/scan_chains.txt \
	  SCAN_SIM_DIR=$(ECO_DIR)/scan
	$(MAKE) --no-print-directory bist-sim NETLIST=$(ECO_ROUTE_DIR)/final.v BIST_OUT=$(ECO_DIR)/bistsim

eco-views: $(ECO_ROUTE_DIR)/final.odb
	$(MAKE) --no-print-directory -f flow/views.mk -j$(VIEWS_JOBS) views-files \
	  ROUTE_DIR=$(ECO_ROUTE_DIR) VIEWS_DIR=$(ECO_DIR)/views SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt

# What CI runs of the ECO's configuration
eco-signoff-function: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff_function
