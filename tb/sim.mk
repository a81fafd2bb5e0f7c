# ------------------------------------------------------------------
# sim.mk
# Testbench build and runs, included by the Makefile
# ------------------------------------------------------------------

TB_BUILD   := $(BUILD)/tb
TB_TOP     := tenaya_dls_tb
TB_FILES   := tb/tb_ahb_master.sv tb/tb_jtag_host.sv tb/tenaya_dls_tb.sv
TB_MODELS  := tb/models/ICGx2_ASAP7_75t_L.sv tb/fakeram_stuck.sv
TB_RTL     := $(wildcard rtl/*.sv)
TB_PERIOD  := 0.909
TB_JOBS    ?= 2
TB_OPT     ?= -O1

# One word a run, with a seed after a colon
TB_RUNS    := workload bist bistfault resets scanreset regs edges stalls:1 stalls:2 frame converge
TB_FAULTS  := u_ls0:137:77:0,u_ss:201:63:1

TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                      --x-initial unique --x-assign unique --top-module $(TB_TOP)

.PHONY: sim sim-build cases unit unit-ci

# ==================================================================
# Build
# ==================================================================

$(TB_BUILD)/obj/$(TB_TOP): $(TB_FILES) $(TB_MODELS) $(TB_RTL)
	mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_BUILD)/obj -j $(TB_JOBS) -o $(TB_TOP) \
	  -MAKEFLAGS "OPT_FAST=$(TB_OPT) OPT_SLOW=$(TB_OPT) OPT_GLOBAL=$(TB_OPT)" \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || (tail -20 $(TB_BUILD)/build.log; exit 1)

sim-build: $(TB_BUILD)/obj/$(TB_TOP)

# ==================================================================
# Runs
# ==================================================================

# Each run starts from random register contents, as the gate runs do.
sim: $(TB_BUILD)/obj/$(TB_TOP)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  test=$${run%%:*}; \
	  args="+test=$$test"; \
	  case $$run in *:*) args="$$args +seed=$${run##*:}";; esac; \
	  case $$test in bistfault) args="$$args +memory_fault=$(TB_FAULTS)";; esac; \
	  log=$(TB_BUILD)/$$(echo $$run | tr ':' '_').log; \
	  start=$$(date +%s%N); \
	  $(TB_BUILD)/obj/$(TB_TOP) $$args +period_ns=$(TB_PERIOD) +verilator+seed+1 \
	    +verilator+rand+reset+2 > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  printf "%-12s %-24s %4d.%03d s  %s\n" "$$run" "$$args" $$((ms / 1000)) $$((ms % 1000)) "$${verdict:-no verdict}"; \
	  grep -h "^FIGURE" $$log | sed 's/^/             /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# ==================================================================
# Vectors
# ==================================================================

cases:
	$(PYTHON) model/gen_cases.py

# ==================================================================
# Unit benches
# ==================================================================

UNIT_RUNS ?= $(sort $(wildcard tb/unit/*_run.sh))

unit:
	@mkdir -p $(BUILD)/unit; \
	failed=0; \
	for script in $(UNIT_RUNS); do \
	  name=$$(basename $$script _run.sh); \
	  log=$(BUILD)/unit/$$name.log; \
	  start=$$(date +%s%N); \
	  if sh $$script > $$log 2>&1; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  printf "%-10s %5d.%03d s  %s  %s\n" "$$name" $$((ms / 1000)) $$((ms % 1000)) "$$verdict" "$$log"; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The register and TAP benches, which CI runs. The engine's bench alone
# takes about 16 minutes.
UNIT_CI_RUNS := tb/unit/regs_run.sh tb/unit/tap_run.sh tb/unit/tap_gate_run.sh

unit-ci:
	@$(MAKE) --no-print-directory unit UNIT_RUNS="$(UNIT_CI_RUNS)"
