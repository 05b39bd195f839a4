# Own checks

.PHONY: own-checks check-scan-shift check-control-x check-vt-mix check-passthru-stages \
  check-bank-latency check-bank-latency-sim check-bank-latency-timing check-clock-slew

CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS ?= 4

# Inputs, the finished layout where it exists and the placed one before
CHECKS_NETLIST ?= $(firstword $(wildcard $(BUILD)/finish/*.v) $(PLACE_DIR)/6_detail_place.v)
CHECKS_DEF ?= $(firstword $(wildcard $(BUILD)/finish/$(TOP).def) $(PLACE_DIR)/6_detail_place.def)
CHECKS_ODB ?= $(firstword $(wildcard $(BUILD)/finish/11_finish.odb $(BUILD)/eco/10_eco.odb $(BUILD)/route/9_detail_route.odb) $(PLACE_DIR)/6_detail_place.odb)
CHECKS_RTL ?= $(RTL_SOURCES)
CHECKS_TIMING_SDC ?= $(FUNC_SDC)
CHECKS_SDCS ?= $(wildcard constraints/*.sdc)
CHECKS_SPEF ?=
CHECKS_FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
CHECKS_LAYOUT_ENV = $(FLOW_ENV) FLOW_FAST_LIBS="$(CHECKS_FAST_LIBS) $(MACRO_LIBS)" CHECK_ODB=$(CHECKS_ODB) CHECK_SDC=$(CHECKS_TIMING_SDC) CHECK_SPEF=$(CHECKS_SPEF)
CHECKS_CELL_MODELS := $(wildcard tb/models/*.sv)

check-passthru-stages check-bank-latency-timing: THREADS = $(CHECKS_THREADS)

own-checks: check-scan-shift check-control-x check-vt-mix check-passthru-stages check-bank-latency check-clock-slew

# Scan shift through every chain on the stitched netlist
check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan
	@tclsh scripts/check_scan_shift.tcl $(CHECKS_NETLIST) $(CHECKS_DIR)/scan
	@echo "scan: simulating $(CHECKS_NETLIST)"
	@$(SIM_GATES) $(CHECKS_DIR)/scan/cells.v $(CHECKS_CELL_MODELS) $(CHECKS_NETLIST) tests/gpa_scan_shift_tb.sv \
	  -f $(CHECKS_DIR)/scan/chains.f --top gpa_scan_shift_tb > $(CHECKS_DIR)/scan/sim.log 2>&1 \
	  || { grep "^scan:" $(CHECKS_DIR)/scan/sim.log; grep -i -E "error|fatal" $(CHECKS_DIR)/scan/sim.log | tail -5; echo "scan: FAIL"; exit 1; }
	@grep "^scan:" $(CHECKS_DIR)/scan/sim.log
	@grep -q "^scan: pass" $(CHECKS_DIR)/scan/sim.log

# Control outputs known after both resets at their minimum length
check-control-x:
	@mkdir -p $(CHECKS_DIR)/control
	@echo "control: simulating the RTL from an unknown state"
	@$(SIM) $(CHECKS_RTL) $(CHECKS_CELL_MODELS) tests/gpa_control_x_tb.sv --top gpa_control_x_tb --seed 1 \
	  > $(CHECKS_DIR)/control/sim.log 2>&1 \
	  || { grep "^control:" $(CHECKS_DIR)/control/sim.log; grep -i -E "error|fatal" $(CHECKS_DIR)/control/sim.log | tail -5; echo "control: FAIL"; exit 1; }
	@grep "^control:" $(CHECKS_DIR)/control/sim.log
	@grep -q "^control: pass" $(CHECKS_DIR)/control/sim.log

# SLVT share of the standard cells
check-vt-mix:
	@tclsh scripts/check_vt_mix.tcl $(CHECKS_DEF)

# Two clk stages on every pass-through bit
check-passthru-stages:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_LAYOUT_ENV) $(RUN) $(PNR) scripts/check_passthru_stages.tcl > $(CHECKS_DIR)/passthru.log 2>&1 \
	  || { grep "^pass-through:" $(CHECKS_DIR)/passthru.log; grep -i -E "error|fatal" $(CHECKS_DIR)/passthru.log | tail -5; echo "pass-through: FAIL"; exit 1; }
	@grep "^pass-through:" $(CHECKS_DIR)/passthru.log
	@grep -q "^pass-through: pass" $(CHECKS_DIR)/passthru.log

# Bank read latency, in simulation and in timing
CHECKS_LATENCY_FILES = $(filter %/gpa_pkg.sv %/gpa_clkgate.sv %/gpa_mulmod.sv %/gpa_bank.sv %/gpa_strip.sv %/gpa_lane.sv,$(CHECKS_RTL))

check-bank-latency: check-bank-latency-sim check-bank-latency-timing

check-bank-latency-sim:
	@mkdir -p $(CHECKS_DIR)/latency
	@echo "latency: simulating the strip and the lanes"
	@$(SIM) $(CHECKS_LATENCY_FILES) $(CHECKS_CELL_MODELS) tests/gpa_bank_latency_tb.sv --top gpa_bank_latency_tb --seed 1 \
	  > $(CHECKS_DIR)/latency/sim.log 2>&1 \
	  || { grep "^latency:" $(CHECKS_DIR)/latency/sim.log; grep -i -E "error|fatal" $(CHECKS_DIR)/latency/sim.log | tail -5; echo "latency: FAIL"; exit 1; }
	@grep "^latency:" $(CHECKS_DIR)/latency/sim.log
	@grep -q "^latency: pass" $(CHECKS_DIR)/latency/sim.log

check-bank-latency-timing:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_LAYOUT_ENV) $(RUN) $(PNR) scripts/check_bank_latency.tcl > $(CHECKS_DIR)/bank_timing.log 2>&1 \
	  || { grep "^bank timing:" $(CHECKS_DIR)/bank_timing.log; grep -i -E "error|fatal" $(CHECKS_DIR)/bank_timing.log | tail -5; echo "bank timing: FAIL"; exit 1; }
	@grep "^bank timing:" $(CHECKS_DIR)/bank_timing.log | tee $(CHECKS_DIR)/bank_timing.txt
	@grep -q "^bank timing: pass" $(CHECKS_DIR)/bank_timing.log

# Clock-path slew, measured only where a constraint sets a limit on it
check-clock-slew:
	@test -n "$(CHECKS_SDCS)" || { echo "clock slew: FAIL no SDC in constraints/"; exit 1; }
	@echo "clock slew: reading $(CHECKS_SDCS)"
	@if grep -H -n -E '^[^#]*set_max_transition.*-clock_path' $(CHECKS_SDCS); then \
	  echo "clock slew: FAIL a clock-path slew limit is set, and this check has no measurement for it"; exit 1; \
	else \
	  echo "clock slew: pass, no SDC sets set_max_transition -clock_path, so no clock-path limit applies"; \
	fi
