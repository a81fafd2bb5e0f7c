# ------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ------------------------------------------------------------------

ROUTE_DIR     ?= build/route
VIEWS_DIR     ?= build/views
VIEWS_JOBS    ?= 2
VIEWS_THREADS ?= 2
OPENROAD      ?= openroad
VIEWS_RUN      = ROUTE_DIR=$(ROUTE_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) \
                 $(OPENROAD) -no_init -no_splash -exit

VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func bist shift capture
VIEWS_SDC     := $(foreach mode,$(VIEWS_MODES),constraints/tenaya_dls_$(mode).sdc) \
                 constraints/tenaya_dls_common.tcl

# Stand-alone constraints by mode and corner, and the corners read back
STANDALONE_SDC   := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                      $(VIEWS_DIR)/tenaya_dls_$(mode)_$(corner).sdc))
READBACK_CORNERS := SS FF
STA              ?= sta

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
	@grep -E "^(views|standalone|readback): " $(VIEWS_DIR)/logs/$(3).log || true
endef

# Abstract, pin order and the copies of netlist, SPEF, GDS and SDC
$(VIEWS_DIR)/tenaya_dls.lef: $(ROUTE_DIR)/final.odb $(VIEWS_SDC) flow/views.tcl \
                             $(VIEWS_DIR)/settings.tcl
	$(call views_session,,$@,abstract,flow/views.tcl)

# Timing model of one corner per session
$(VIEWS_DIR)/tenaya_dls_%.lib: $(ROUTE_DIR)/final.odb $(VIEWS_SDC) flow/views.tcl \
                               $(VIEWS_DIR)/settings.tcl
	$(call views_session,VIEW_CORNER=$*,$@,liberty_$*,flow/views.tcl)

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
# Read-back
# ==================================================================

# Flat timing of the hand-off netlist and SPEF under the stand-alone
# constraints, one corner per session
$(VIEWS_DIR)/readback/flat_%.txt: $(VIEWS_DIR)/tenaya_dls.lef \
                                  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/tenaya_dls_$(mode)_%.sdc) \
                                  flow/views_readback.tcl flow/views_dma.tcl $(SEQ_LIBS)
	$(call views_session,VIEW_CORNER=$*,$@,readback_$*,flow/views_readback.tcl,$(STA) -threads $(VIEWS_THREADS) -no_init -no_splash -exit)

# The abstract and the timing model of a corner in a parent, compared
# with the flat figures where the corner is read back. The unused DMA
# ports come from the flat netlist at SS.
$(VIEWS_DIR)/readback/parent_%.txt: $(VIEWS_DIR)/tenaya_dls.lef $(VIEWS_DIR)/tenaya_dls_%.lib \
                                    $(VIEWS_DIR)/tenaya_dls_func_%.sdc $(VIEWS_DIR)/readback/flat_SS.txt \
                                    flow/views_parent.tcl flow/views_dma.tcl
	$(call views_session,VIEW_CORNER=$* VIEW_COMPARE=$(if $(filter $*,$(READBACK_CORNERS)),1,0),$@,parent_$*,flow/views_parent.tcl)

$(foreach corner,$(READBACK_CORNERS),$(VIEWS_DIR)/readback/parent_$(corner).txt): \
  $(VIEWS_DIR)/readback/parent_%.txt: $(VIEWS_DIR)/readback/flat_%.txt

$(VIEWS_DIR)/readback.txt: $(foreach corner,$(READBACK_CORNERS),$(VIEWS_DIR)/readback/flat_$(corner).txt) \
                           $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/readback/parent_$(corner).txt)
	cat $^ > $@.part
	@mv $@.part $@
