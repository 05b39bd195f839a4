# Own checks

.PHONY: own-checks check-scan-shift check-control-x check-vt-mix check-passthru-stages \
  check-bank-latency check-bank-latency-sim check-bank-latency-rtl check-bank-latency-netlist check-bank-latency-timing \
  bank-latency-note check-clock-slew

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
	  $(SIM_FILE_LIST) $(CHECKS_DIR)/scan/chains.f $(SIM_TOP) gpa_scan_shift_tb > $(CHECKS_DIR)/scan/sim.log 2>&1 \
	  || { grep "^scan:" $(CHECKS_DIR)/scan/sim.log; grep -i -E "error|fatal" $(CHECKS_DIR)/scan/sim.log | tail -5; echo "scan: FAIL"; exit 1; }
	@grep "^scan:" $(CHECKS_DIR)/scan/sim.log
	@grep -q "^scan: pass" $(CHECKS_DIR)/scan/sim.log

# Control outputs known after both resets at their minimum length
check-control-x:
	@mkdir -p $(CHECKS_DIR)/control
	@echo "control: simulating the RTL from an unknown state"
	@$(SIM) $(CHECKS_RTL) $(CHECKS_CELL_MODELS) tests/gpa_control_x_tb.sv $(SIM_TOP) gpa_control_x_tb $(SIM_SEED) \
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
CHECKS_LATENCY_DIR = $(CHECKS_DIR)/latency
CHECKS_LATENCY_FILES = $(filter %/gpa_pkg.sv %/gpa_clkgate.sv %/gpa_memgate.sv %/gpa_mulmod.sv %/gpa_bank.sv %/gpa_strip.sv %/gpa_lane.sv,$(CHECKS_RTL))
# Tie the strip's test input low where it has one (release 3.0 on)
CHECKS_STRIP_RTL = $(filter %/gpa_strip.sv,$(CHECKS_RTL))
CHECKS_LATENCY_DEFINES = $(if $(CHECKS_STRIP_RTL),$(if $(shell grep -l -E '^ *input +logic +scan_mode' $(CHECKS_STRIP_RTL)),$(SIM_DEFINE) BANK_LATENCY_SCAN_MODE))
CHECKS_LATENCY_BENCH = tb/gpa_tb_pkg.sv tb/gpa_axi_memory.sv tb/gpa_ahb_host.sv tests/gpa_bank_latency_workload_tb.sv
CHECKS_LATENCY_SPEF ?= $(or $(CHECKS_SPEF),$(if $(filter $(BUILD)/finish/%,$(CHECKS_ODB)),$(wildcard $(BUILD)/finish/$(TOP).spef)))
CHECKS_LANES = $(shell sed -n -E 's/^ *parameter int LANES = ([0-9]+).*/\1/p' $(filter %/gdynia_pa.sv,$(CHECKS_RTL)))

# Netlist instances that the workload bench observes, and the lines that it includes for them
LATENCY_INSTANCES = ^ *[A-Za-z0-9_]+ \\(g_lane\[[0-9]+\]\.u_lane\.operand_q|u_seq\.lane_req_(valid|write|bank|addr)|u_stream\.st_req_(valid|write|bank|addr)|u_strip\.(stream_rd_q|tag_valid_q\[3\]|tag_bank_q\[3\]|stream_valid_q\[1\])|u_strip\.g_bank\[[0-9]+\]\.u_bank\.u_ram )[^ ]*
LATENCY_LANE_REGISTER = s/^ *(SDFH|DFFHQN)[A-Za-z0-9_]* (\\g_lane\[([0-9]+)\]\.u_lane\.([a-z_]+)([][0-9]+)[^ ]*)$$/assign \4[\3]\5 = !dut.\2 .QN;/
LATENCY_UNIT_REGISTER = s/^ *(SDFH|DFFHQN)[A-Za-z0-9_]* (\\u_[a-z]+\.([a-z_]+)([][0-9]+)[^ ]*)$$/assign \3\4 = !dut.\2 .QN;/
LATENCY_BANK_PINS = s/^ *[A-Za-z0-9_]+ (\\u_strip\.g_bank\[([0-9]+)\]\.u_bank\.u_ram) *$$/assign bank_ce[\2] = dut.\1 .ce_in;\nassign bank_we[\2] = dut.\1 .we_in;\nassign bank_addr[\2] = dut.\1 .addr_in;\nassign bank_rdata[\2] = dut.\1 .rd_out;/

check-bank-latency: check-bank-latency-sim check-bank-latency-rtl check-bank-latency-netlist check-bank-latency-timing

# One read at a time through the strip memory and the lanes
check-bank-latency-sim:
	@mkdir -p $(CHECKS_LATENCY_DIR)
	@test -n "$(CHECKS_LANES)" || { echo "latency: FAIL no LANES parameter found in the top module"; exit 1; }
	@echo "latency: simulating the strip and $(CHECKS_LANES) lanes"
	@$(RUN) $(SIM) $(CHECKS_LATENCY_FILES) $(CHECKS_CELL_MODELS) tests/gpa_bank_latency_tb.sv $(CHECKS_LATENCY_DEFINES) $(SIM_TOP) gpa_bank_latency_tb $(SIM_SEED) \
	  $(SIM_PARAMETER) LANES=$(CHECKS_LANES) +note=$(CHECKS_LATENCY_DIR)/unit.rst > $(CHECKS_LATENCY_DIR)/sim.log 2>&1 \
	  || { grep "^latency:" $(CHECKS_LATENCY_DIR)/sim.log; grep -i -E "error|fatal" $(CHECKS_LATENCY_DIR)/sim.log | grep -v "^latency:" | tail -5; echo "latency: FAIL"; exit 1; }
	@grep "^latency:" $(CHECKS_LATENCY_DIR)/sim.log
	@grep -q "^latency: pass" $(CHECKS_LATENCY_DIR)/sim.log

# A block's first strips on the RTL, observed at the request and station registers
check-bank-latency-rtl:
	@mkdir -p $(CHECKS_LATENCY_DIR)
	@test -n "$(CHECKS_LANES)" || { echo "latency: FAIL no LANES parameter found in the top module"; exit 1; }
	@echo "latency: simulating the RTL under a workload"
	@$(RUN) $(SIM) $(CHECKS_RTL) $(CHECKS_CELL_MODELS) $(CHECKS_LATENCY_BENCH) $(SIM_DEFINE) BANK_LATENCY_RTL $(SIM_TOP) gpa_bank_latency_workload_tb $(SIM_SEED) \
	  $(SIM_PARAMETER) LANES=$(CHECKS_LANES) +note=$(CHECKS_LATENCY_DIR)/rtl.rst > $(CHECKS_LATENCY_DIR)/rtl.log 2>&1 \
	  || { grep "^latency:" $(CHECKS_LATENCY_DIR)/rtl.log; grep -i -E "error|fatal" $(CHECKS_LATENCY_DIR)/rtl.log | grep -v "^latency:" | tail -5; echo "latency: FAIL"; exit 1; }
	@grep "^latency:" $(CHECKS_LATENCY_DIR)/rtl.log
	@grep -q "^latency: pass" $(CHECKS_LATENCY_DIR)/rtl.log

# The same workload on the netlist, observed at its registers and bank macros by their instance names
check-bank-latency-netlist:
	@mkdir -p $(CHECKS_LATENCY_DIR)/netlist
	@test -n "$(CHECKS_LANES)" || { echo "latency: FAIL no LANES parameter found in the top module"; exit 1; }
	@test -f "$(CHECKS_NETLIST)" || { echo "latency: FAIL no netlist $(CHECKS_NETLIST)"; exit 1; }
	@echo "latency: writing the cell models of $(CHECKS_NETLIST)"
	@$(RUN) tclsh scripts/check_scan_shift.tcl $(CHECKS_NETLIST) $(CHECKS_LATENCY_DIR)/netlist > $(CHECKS_LATENCY_DIR)/netlist/cells.log 2>&1 \
	  || { tail -3 $(CHECKS_LATENCY_DIR)/netlist/cells.log; echo "latency: FAIL no cell models"; exit 1; }
	@grep -o -E '$(LATENCY_INSTANCES)' $(CHECKS_NETLIST) \
	  | sed -E -e '$(LATENCY_LANE_REGISTER)' -e '$(LATENCY_UNIT_REGISTER)' -e '$(LATENCY_BANK_PINS)' \
	  > $(CHECKS_LATENCY_DIR)/netlist/bank_latency_netlist.svh
	@! grep -v "^assign" $(CHECKS_LATENCY_DIR)/netlist/bank_latency_netlist.svh \
	  || { echo "latency: FAIL the instances above are of a kind that the bench cannot read"; exit 1; }
	@echo "latency: observing $$(grep -c QN $(CHECKS_LATENCY_DIR)/netlist/bank_latency_netlist.svh) registers and $$(grep -c ce_in $(CHECKS_LATENCY_DIR)/netlist/bank_latency_netlist.svh) bank macros"
	@echo "latency: simulating $(CHECKS_NETLIST) under a workload"
	@$(RUN) $(SIM_GATES) $(CHECKS_LATENCY_DIR)/netlist/cells.v $(CHECKS_CELL_MODELS) $(CHECKS_NETLIST) $(CHECKS_LATENCY_BENCH) \
	  $(SIM_INCLUDE)$(CHECKS_LATENCY_DIR)/netlist $(SIM_TOP) gpa_bank_latency_workload_tb $(SIM_SEED) \
	  $(SIM_PARAMETER) LANES=$(CHECKS_LANES) +note=$(CHECKS_LATENCY_DIR)/netlist.rst > $(CHECKS_LATENCY_DIR)/netlist.log 2>&1 \
	  || { grep "^latency:" $(CHECKS_LATENCY_DIR)/netlist.log; grep -i -E "error|fatal" $(CHECKS_LATENCY_DIR)/netlist.log | grep -v "^latency:" | tail -5; echo "latency: FAIL"; exit 1; }
	@grep "^latency:" $(CHECKS_LATENCY_DIR)/netlist.log
	@grep -q "^latency: pass" $(CHECKS_LATENCY_DIR)/netlist.log

# Setup at SS and hold at FF into every station of every bank's read path
check-bank-latency-timing:
	@mkdir -p $(CHECKS_LATENCY_DIR)
	@$(CHECKS_LAYOUT_ENV) CHECK_SPEF=$(CHECKS_LATENCY_SPEF) CHECK_LANES=$(CHECKS_LANES) CHECK_NOTE=$(CHECKS_LATENCY_DIR)/timing.rst \
	  $(RUN) $(PNR) scripts/check_bank_latency.tcl > $(CHECKS_DIR)/bank_timing.log 2>&1 \
	  || { grep "^bank timing:" $(CHECKS_DIR)/bank_timing.log; grep -i -E "error|fatal" $(CHECKS_DIR)/bank_timing.log | grep -v "^bank timing:" | tail -5; echo "bank timing: FAIL"; exit 1; }
	@grep "^bank timing:" $(CHECKS_DIR)/bank_timing.log | tee $(CHECKS_DIR)/bank_timing.txt
	@grep -q "^bank timing: pass" $(CHECKS_DIR)/bank_timing.log

# The note's tables, with the run that gave them
bank-latency-note: check-bank-latency
	@for part in unit rtl netlist timing; do \
	  test -s $(CHECKS_LATENCY_DIR)/$$part.rst || { echo "latency: FAIL no table $(CHECKS_LATENCY_DIR)/$$part.rst"; exit 1; }; \
	done
	@{ echo "Bank read latency"; echo "================="; echo; \
	  echo "A latency counts the cycles from a read's request register to the word in the lane's operand register"; \
	  echo "or the stream read register. The figures below come from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo "and build folder $(BUILD), with the netlist $(CHECKS_NETLIST), the database $(CHECKS_ODB),"; \
	  echo "$(if $(CHECKS_LATENCY_SPEF),the parasitics $(CHECKS_LATENCY_SPEF) and )the constraints $(CHECKS_TIMING_SDC)."; echo; \
	  for part in unit rtl netlist timing; do cat $(CHECKS_LATENCY_DIR)/$$part.rst; echo; done; } > $(CHECKS_LATENCY_DIR)/note.rst
	@echo "latency: wrote $(CHECKS_LATENCY_DIR)/note.rst"

# Clock-path slew, measured only where a constraint sets a limit on it
check-clock-slew:
	@test -n "$(CHECKS_SDCS)" || { echo "clock slew: FAIL no SDC in constraints/"; exit 1; }
	@echo "clock slew: reading $(CHECKS_SDCS)"
	@if grep -H -n -E '^[^#]*set_max_transition.*-clock_path' $(CHECKS_SDCS); then \
	  echo "clock slew: FAIL a clock-path slew limit is set, and this check has no measurement for it"; exit 1; \
	else \
	  echo "clock slew: pass, no SDC sets set_max_transition -clock_path, so no clock-path limit applies"; \
	fi

# Hand-off views read back
# Pin shapes must agree to 5 nm, which covers the rounding between the LEF's
# 1 nm grid and the GDS's 0.25 nm and stays far under the 24 nm pin width.
# A model slack may differ from flat timing by 5 ps at most. That is under the
# 8 ps hold uncertainty, so an error within it stays inside a margin that the
# constraints already hold. Every model is compared: the three functional
# corners and shift at SS.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_SUMMARY = $(VIEWS_DIR)/check_views.txt
VIEWS_CHECK_ODB ?= $(FINAL_ODB)
VIEWS_CHECK_SPEF ?= $(FINISH_DIR)/$(TOP).spef
VIEWS_CHECK_CORNERS := ss tt ff shift_ss
VIEWS_CHECK_PORTS := axi_rdata[0] axi_araddr[0] pt_in_data[0] pt_out_data[0] ahb_hwdata[0]
# In shift the scan enable selects the scan inputs, so the functional inputs
# have no path to a register; the shift model is read at the scan ports and
# at outputs that still toggle.
VIEWS_CHECK_PORTS_shift_ss := scan_in[0] scan_out[0] scan_in[7] scan_out[7] pt_out_data[0] axi_araddr[0]
VIEWS_PIN_TOLERANCE := 0.005
VIEWS_TIMING_TOLERANCE := 5
VIEWS_CHECK_TIMEOUT := 900
# Each check's libraries, constraints, model and ports, by corner and mode
VIEWS_CHECK_LIBS_ss = $(VIEW_LIBS_ss)
VIEWS_CHECK_LIBS_tt = $(VIEW_LIBS_tt)
VIEWS_CHECK_LIBS_ff = $(VIEW_LIBS_ff)
VIEWS_CHECK_LIBS_shift_ss = $(VIEW_LIBS_ss)
VIEWS_CHECK_MODE = $(if $(filter shift_%,$*),shift,func)
VIEWS_CHECK_MODEL = $(VIEWS_DIR)/$(TOP)_$(if $(filter shift_%,$*),$*,func_$*).lib
VIEWS_TIMING_ENV = $(FLOW_ENV) CHECK_CORNER=$* CHECK_SDC=$(VIEWS_DIR)/model_$(VIEWS_CHECK_MODE).sdc \
  CHECK_PORTS="$(or $(VIEWS_CHECK_PORTS_$*),$(VIEWS_CHECK_PORTS))" \
  CHECK_FIGURES=$(VIEWS_CHECK_DIR)/flat_$*.txt CHECK_DIR=$(VIEWS_CHECK_DIR) CHECK_TOLERANCE=$(VIEWS_TIMING_TOLERANCE)

.PHONY: check-views check-views-layout $(addprefix check-views-timing-,$(VIEWS_CHECK_CORNERS))

# LEF against GDS: outline, signal pins and supply pins
check-views-layout:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/layout.log
	@timeout $(VIEWS_CHECK_TIMEOUT) $(RUN) $(PYTHON_EXE) scripts/check_lef_gds.py --lef $(VIEWS_DIR)/$(TOP).lef --gds $(VIEWS_DIR)/$(TOP).gds \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --top $(TOP) --supply VDD VSS --supply-layer M9 --tolerance $(VIEWS_PIN_TOLERANCE) \
	  > $(VIEWS_CHECK_DIR)/layout.log 2>&1 \
	  || { grep "^views:" $(VIEWS_CHECK_DIR)/layout.log; grep -v "^views:" $(VIEWS_CHECK_DIR)/layout.log | tail -5; echo "views: FAIL layout check"; exit 1; }
	@grep "^views:" $(VIEWS_CHECK_DIR)/layout.log
	@grep -q "^views: pass" $(VIEWS_CHECK_DIR)/layout.log

# Timing model against flat routed timing, one corner or mode and one session at a time
$(addprefix check-views-timing-,$(VIEWS_CHECK_CORNERS)): check-views-timing-%:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/flat_$*.txt $(VIEWS_CHECK_DIR)/flat_$*.log $(VIEWS_CHECK_DIR)/model_$*.log
	@$(VIEWS_TIMING_ENV) FLOW_LIBS="$(VIEWS_CHECK_LIBS_$*) $(MACRO_LIBS)" CHECK_SIDE=flat CHECK_ODB=$(VIEWS_CHECK_ODB) CHECK_SPEF=$(VIEWS_CHECK_SPEF) \
	  timeout $(VIEWS_CHECK_TIMEOUT) $(RUN) $(PNR) scripts/check_timing_model.tcl > $(VIEWS_CHECK_DIR)/flat_$*.log 2>&1 \
	  || { grep "^views:" $(VIEWS_CHECK_DIR)/flat_$*.log; grep -i -E "error|fatal" $(VIEWS_CHECK_DIR)/flat_$*.log | grep -v "^views:" | tail -5; echo "views: FAIL $* flat timing"; exit 1; }
	@grep "^views:" $(VIEWS_CHECK_DIR)/flat_$*.log
	@$(VIEWS_TIMING_ENV) FLOW_LIBS="$(MACRO_LIBS)" CHECK_SIDE=model CHECK_MODEL=$(VIEWS_CHECK_MODEL) \
	  timeout $(VIEWS_CHECK_TIMEOUT) $(RUN) $(PNR) scripts/check_timing_model.tcl > $(VIEWS_CHECK_DIR)/model_$*.log 2>&1 \
	  || { grep "^views:" $(VIEWS_CHECK_DIR)/model_$*.log; grep -i -E "error|fatal" $(VIEWS_CHECK_DIR)/model_$*.log | grep -v "^views:" | tail -5; echo "views: FAIL $* timing model"; exit 1; }
	@grep "^views:" $(VIEWS_CHECK_DIR)/model_$*.log
	@grep -q "^views: pass" $(VIEWS_CHECK_DIR)/model_$*.log

# Every check, then a summary for the run record
# Each check runs even after another failed, and the summary says which failed.
VIEWS_PROGRESS := ^views: (reading|layer map|wrapper|wrote)
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=""; \
	for check in layout $(addprefix timing-,$(VIEWS_CHECK_CORNERS)); do \
	  $(MAKE) --no-print-directory check-views-$$check || failed="$$failed $$check"; \
	done; \
	{ echo "Hand-off views read back"; echo; \
	  echo "views: $(VIEWS_DIR) at commit $$(git describe --always --dirty 2>/dev/null || echo unknown), flat timing on $(VIEWS_CHECK_ODB) with $(VIEWS_CHECK_SPEF)"; \
	  grep -h "^views:" $(VIEWS_CHECK_DIR)/layout.log 2>/dev/null | grep -v -E "$(VIEWS_PROGRESS)"; \
	  for corner in $(VIEWS_CHECK_CORNERS); do grep -h "^views:" $(VIEWS_CHECK_DIR)/model_$$corner.log 2>/dev/null \
	    || grep -h "^views:" $(VIEWS_CHECK_DIR)/flat_$$corner.log 2>/dev/null; done | grep -v -E "$(VIEWS_PROGRESS)"; \
	  echo "views: not compared here: the netlist, the SPEF and the SDC views"; \
	  if [ -n "$$failed" ]; then echo "views: FAIL, failed checks:$$failed"; else echo "views: pass, every check passed"; fi; \
	} > $(VIEWS_CHECK_SUMMARY); \
	echo "views: wrote $(VIEWS_CHECK_SUMMARY)"; \
	[ -z "$$failed" ]

# Clock insertion and port timing, one corner a session
# The layout is named by its database and views folder, so that a later
# release is reported the same way (INSERTION_ODB, INSERTION_VIEWS).
INSERTION_ODB ?= $(FINAL_ODB)
INSERTION_VIEWS ?= $(VIEWS_DIR)
INSERTION_SDC ?= $(FUNC_SDC)
INSERTION_CLOCKS ?= clk hclk
INSERTION_DIR ?= $(CHECKS_DIR)
INSERTION_CORNERS := ss tt ff
INSERTION_TIMEOUT := 900
# Most port registers allowed behind a clock gate (empty counts them without a limit)
INSERTION_PORT_GATES_ALLOWED ?=
INSERTION_ENV = $(FLOW_ENV) FLOW_SDC=$(INSERTION_SDC) CHECK_ODB=$(INSERTION_ODB) CHECK_VIEWS=$(INSERTION_VIEWS) \
  CHECK_CLOCKS="$(INSERTION_CLOCKS)" CHECK_DIR=$(INSERTION_DIR) CHECK_PORT_GATES_ALLOWED=$(INSERTION_PORT_GATES_ALLOWED)

.PHONY: insertion-report $(addprefix insertion-report-,$(INSERTION_CORNERS))

$(addprefix insertion-report-,$(INSERTION_CORNERS)): insertion-report-%:
	@mkdir -p $(INSERTION_DIR)
	@rm -f $(INSERTION_DIR)/insertion_$*.txt $(INSERTION_DIR)/insertion_$*.log
	@$(INSERTION_ENV) FLOW_LIBS="$(VIEW_LIBS_$*) $(MACRO_LIBS)" CHECK_STEP=corner CHECK_CORNER=$* \
	  CHECK_SPEF=$(INSERTION_VIEWS)/$(TOP)_$*.spef CHECK_FIGURES=$(INSERTION_DIR)/insertion_$*.txt \
	  timeout $(INSERTION_TIMEOUT) $(RUN) $(PNR) scripts/report_insertion.tcl > $(INSERTION_DIR)/insertion_$*.log 2>&1 \
	  || { grep "^insertion:" $(INSERTION_DIR)/insertion_$*.log; grep -i -E "error|fatal" $(INSERTION_DIR)/insertion_$*.log | grep -v "^insertion:" | tail -5; \
	       echo "insertion: FAIL $* corner"; exit 1; }
	@grep "^insertion:" $(INSERTION_DIR)/insertion_$*.log
	@grep -q "^insertion: pass" $(INSERTION_DIR)/insertion_$*.log

# Every corner, then the tables
insertion-report:
	@mkdir -p $(INSERTION_DIR)
	@rm -f $(INSERTION_DIR)/insertion.rst
	@failed=""; \
	for corner in $(INSERTION_CORNERS); do \
	  $(MAKE) --no-print-directory insertion-report-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -z "$$failed" ]; then \
	  $(INSERTION_ENV) CHECK_STEP=table CHECK_CORNERS="$(INSERTION_CORNERS)" CHECK_TABLE=$(INSERTION_DIR)/insertion.rst \
	    CHECK_COMMIT=$$(git describe --always --dirty 2>/dev/null || echo unknown) tclsh scripts/report_insertion.tcl \
	    > $(INSERTION_DIR)/insertion_table.log 2>&1 || failed="$$failed table"; \
	  cat $(INSERTION_DIR)/insertion_table.log; \
	fi; \
	{ for corner in $(INSERTION_CORNERS); do grep -h "^insertion:" $(INSERTION_DIR)/insertion_$$corner.log 2>/dev/null; done; \
	  grep -h "^insertion:" $(INSERTION_DIR)/insertion_table.log 2>/dev/null; \
	  if [ -n "$$failed" ]; then echo "insertion: FAIL, failed:$$failed"; else echo "insertion: pass, every corner read"; fi; \
	} > $(INSERTION_DIR)/insertion.log; \
	tail -1 $(INSERTION_DIR)/insertion.log; \
	[ -z "$$failed" ]

# Views of an ECO release against the last release's
# The abstract and the pin tables must not change. The ECO changes the register
# file, so the timing arcs of the register port and the interrupt are reported.
COMPARE_OLD ?= $(VIEWS_DIR)
COMPARE_NEW ?= $(BUILD)/eco1/views
COMPARE_DEF ?= $(BUILD)/eco1/finish/$(TOP).def
COMPARE_DIR ?= $(BUILD)/eco1/compare
COMPARE_LABELS ?= 1.0 1.1
# Ports whose timing arcs are compared; empty compares the register port's and
# the interrupt's, which release 1.1 changed
COMPARE_PORTS ?=

COMPARE_HELD_TOLERANCE ?= 0.5
.PHONY: compare-views
compare-views:
	@mkdir -p $(COMPARE_DIR)
	@python3 scripts/compare_views.py --old $(COMPARE_OLD) --new $(COMPARE_NEW) --labels $(COMPARE_LABELS) --def $(COMPARE_DEF) \
	  --pins $(PIN_TABLES_DIR) --scratch $(COMPARE_DIR)/pins --table $(COMPARE_DIR)/liberty.rst --top $(TOP) \
	  $(if $(COMPARE_PORTS),--ports $(COMPARE_PORTS)) $(if $(COMPARE_HELD),--held $(COMPARE_HELD) --held-tolerance $(COMPARE_HELD_TOLERANCE)) 2>&1 \
	  | tee $(COMPARE_DIR)/compare.log

# SLVT share by unit, a report for the run record
.PHONY: vt-by-unit
vt-by-unit:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_LAYOUT_ENV) CHECK_TABLE=$(CHECKS_DIR)/vt_units.txt $(RUN) $(PNR) scripts/report_vt_units.tcl > $(CHECKS_DIR)/vt_units.log 2>&1 \
	  || { grep "^vt units:" $(CHECKS_DIR)/vt_units.log; grep -i -E "error|fatal" $(CHECKS_DIR)/vt_units.log | tail -5; echo "vt units: FAIL"; exit 1; }
	@grep "^vt units:" $(CHECKS_DIR)/vt_units.log
