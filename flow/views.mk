# ------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ------------------------------------------------------------------

ROUTE_DIR     ?= build/route
VIEWS_DIR     ?= build/views
SCAN_CHAINS   ?= build/pnr/scan_chains.txt
VIEWS_JOBS    ?= 2
VIEWS_THREADS ?= 2
OPENROAD      ?= openroad
VIEWS_RUN      = ROUTE_DIR=$(ROUTE_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) \
                 $(OPENROAD) -no_init -no_splash -exit

VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func bist shift capture
VIEWS_SDC     := $(foreach mode,$(VIEWS_MODES),constraints/tenaya_dls_$(mode).sdc) \
                 constraints/tenaya_dls_common.tcl

# Stand-alone constraints by mode and corner
STANDALONE_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                    $(VIEWS_DIR)/tenaya_dls_$(mode)_$(corner).sdc))
STA            ?= sta
STA_RUN         = $(STA) -threads $(VIEWS_THREADS) -no_init -no_splash -exit

.PHONY: views views-files views-readback

# The views are made by a make of this file alone, which sees the routed
# database as a plain file and so never starts the flow again. It runs
# two sessions at a time on two threads each. A session spends most of
# its time on one thread, reading parasitics or resolving budgets, so
# this halves the run time at four threads in all, and two sessions stay
# under 4 GB.
views: $(ROUTE_DIR)/final.odb
	$(MAKE) --no-print-directory -f flow/views.mk -j$(VIEWS_JOBS) views-files

views-files: $(VIEWS_DIR)/tenaya_dls.lef \
             $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tenaya_dls_$(corner).lib) \
             $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tenaya_dls_$(corner)_early.lib) \
             $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tenaya_dls_clocks_$(corner).txt) \
             $(STANDALONE_SDC) \
             $(VIEWS_DIR)/readback.txt

views-readback: $(VIEWS_DIR)/readback.txt

# ==================================================================
# Settings
# ==================================================================

# As in route.mk: the sessions depend only on the sections of
# flow/config.tcl that they read, kept in a file that is rewritten only
# when its text changes.
VIEWS_SECTIONS := |Design and kit|Power grid|Clock tree|

$(VIEWS_DIR)/settings.tcl: flow/config.tcl
	@mkdir -p $(@D); \
	  awk -v keep='$(VIEWS_SECTIONS)' \
	    '/^# =+$$/ { rule = !rule; next } rule { title = substr($$0, 3); next } index(keep, "|" title "|")' \
	    $< > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi

# ==================================================================
# Sessions
# ==================================================================

# A failed session leaves no view behind, and shows its log's end.
# Arguments: environment, target, log name, script, tool (openroad if
# left empty).
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(2)
	$(1) $(if $(5),ROUTE_DIR=$(ROUTE_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) $(5),$(VIEWS_RUN)) \
	  $(4) > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
	  || (rm -f $(2); tail -20 $(VIEWS_DIR)/logs/$(3).log; exit 1)
	@grep -E "^(views|standalone|bound|readback): " $(VIEWS_DIR)/logs/$(3).log || true
endef

# Abstract, pin order and the copies of netlist, SPEF, GDS, SDC and scan
# chains
$(VIEWS_DIR)/tenaya_dls.lef: $(ROUTE_DIR)/final.odb $(SCAN_CHAINS) $(VIEWS_SDC) flow/views.tcl \
                             $(VIEWS_DIR)/settings.tcl
	$(call views_session,VIEW_SCAN_CHAINS=$(SCAN_CHAINS),$@,abstract,flow/views.tcl)

# Clock insertion delay and port-register arrival, one corner per session
$(VIEWS_DIR)/tenaya_dls_clocks_%.txt: $(ROUTE_DIR)/final.odb $(VIEWS_SDC) flow/clock_report.tcl \
                                      $(VIEWS_DIR)/settings.tcl
	$(call views_session,VIEW_CORNER=$*,$@,clocks_$*,flow/clock_report.tcl)

# ==================================================================
# Sequential libraries
# ==================================================================

# A clock gate held open (ENA or SE at 1, as in the scan modes) passes no
# rising edge in OpenSTA with the kit's views, since the condition of its
# falling arc also disables the default arc, and its registers go
# untimed. Sign-off times them, so the stand-alone constraints and their
# read-back take copies with that condition removed. A copy with nothing
# removed fails.
SEQ_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach corner,$(VIEWS_CORNERS),\
              $(VIEWS_DIR)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(VIEWS_DIR)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed -z 's/\(combinational_fall;\s*\)when : "(ENA) + (!ENA \* SE)";/\1/g' $< > $@.part
	@if cmp -s $< $@.part; then rm -f $@.part; echo "views: no clock gate arc mended in $<"; exit 1; fi
	@mv $@.part $@

# ==================================================================
# Stand-alone constraints
# ==================================================================

# One session for each mode and corner, named tenaya_dls_MODE_CORNER.sdc
$(STANDALONE_SDC): $(VIEWS_DIR)/tenaya_dls_%.sdc: $(ROUTE_DIR)/final.odb $(VIEWS_SDC) \
                   flow/standalone_sdc.tcl $(VIEWS_DIR)/settings.tcl $(SEQ_LIBS)
	$(call views_session,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)),$@,sdc_$*,flow/standalone_sdc.tcl)

# ==================================================================
# Timing models
# ==================================================================

# write_timing_model in a session of one corner. Its check arcs miss the
# block's derates and each output has one arc, from its latest path, so
# this model is not handed off.
$(VIEWS_DIR)/models/tenaya_dls_%_unbounded.lib: $(ROUTE_DIR)/final.odb $(VIEWS_SDC) flow/views.tcl \
                                                $(VIEWS_DIR)/settings.tcl
	$(call views_session,VIEW_CORNER=$*,$@,liberty_$*,flow/views.tcl)

# That model in a parent gives the arrival of the constraints' drivers
# at each of its input pins
$(VIEWS_DIR)/models/drivers_%.txt: $(VIEWS_DIR)/tenaya_dls.lef $(VIEWS_DIR)/models/tenaya_dls_%_unbounded.lib \
                                   $(VIEWS_DIR)/tenaya_dls_func_%.sdc flow/views_parent.tcl flow/views_ports.tcl
	$(call views_session,VIEW_CORNER=$* VIEW_MODELS=unbounded,$@,drivers_$*,flow/views_parent.tcl)

# Kept for the record and for a read-back of the unbounded models
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/models/tenaya_dls_$(corner)_unbounded.lib \
              $(VIEWS_DIR)/models/drivers_$(corner).txt $(VIEWS_DIR)/models/ports_flat_$(corner).txt \
              $(VIEWS_DIR)/readback/groups_flat_$(corner).txt)

bound_files = $(VIEWS_DIR)/tenaya_dls_$(1).lib $(VIEWS_DIR)/tenaya_dls_$(1)_early.lib \
              $(VIEWS_DIR)/models/ports_flat_$(1).txt

# Late and early models whose arcs at the clocked ports come from flat
# timing of the netlist and SPEF, and the flat figures of every port
$(VIEWS_DIR)/tenaya_dls_%_early.lib $(VIEWS_DIR)/tenaya_dls_%.lib $(VIEWS_DIR)/models/ports_flat_%.txt: \
  $(VIEWS_DIR)/models/tenaya_dls_%_unbounded.lib $(VIEWS_DIR)/models/drivers_%.txt \
  $(VIEWS_DIR)/tenaya_dls_func_%.sdc flow/views_bound.tcl flow/views_ports.tcl $(SEQ_LIBS)
	$(call views_session,VIEW_CORNER=$*,$(call bound_files,$*),bound_$*,flow/views_bound.tcl,$(STA_RUN))

# ==================================================================
# Read-back
# ==================================================================

flat_files = $(VIEWS_DIR)/readback/flat_$(1).txt $(VIEWS_DIR)/readback/groups_flat_$(1).txt

# Flat timing of the hand-off netlist and SPEF under the stand-alone
# constraints, one corner per session, with the extremes of each port
# group in the functional mode
$(VIEWS_DIR)/readback/flat_%.txt $(VIEWS_DIR)/readback/groups_flat_%.txt: \
  $(VIEWS_DIR)/tenaya_dls.lef $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/tenaya_dls_$(mode)_%.sdc) \
  flow/views_readback.tcl flow/views_ports.tcl $(SEQ_LIBS)
	$(call views_session,VIEW_CORNER=$*,$(call flat_files,$*),readback_$*,flow/views_readback.tcl,$(STA_RUN))

# The abstract and the models of a corner in a parent, every figure of
# every port against flat timing. A figure more than 2 ps in the
# parent's favour fails.
$(VIEWS_DIR)/readback/parent_%.txt: $(VIEWS_DIR)/tenaya_dls.lef $(VIEWS_DIR)/tenaya_dls_%.lib \
                                    $(VIEWS_DIR)/tenaya_dls_%_early.lib $(VIEWS_DIR)/models/ports_flat_%.txt \
                                    $(VIEWS_DIR)/readback/groups_flat_%.txt $(VIEWS_DIR)/tenaya_dls_func_%.sdc \
                                    flow/views_parent.tcl flow/views_ports.tcl
	$(call views_session,VIEW_CORNER=$*,$@,parent_$*,flow/views_parent.tcl)

$(VIEWS_DIR)/readback.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/readback/flat_$(corner).txt) \
                           $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/readback/parent_$(corner).txt)
	cat $^ > $@.part
	@mv $@.part $@
