# Release 3.0: the low-power respin of the grade
# Release 2.2's sources (release 2.1's with the output-base lock) with the
# respin's patch: a clock gate on each macro clock pin behind its own wrapper,
# gpa_memgate, a gate on each strip bank's output station, and REVISION 0x04.
# Built from the RTL by the same stage scripts in a build folder of its own,
# with the spare field of release 2.1; the settings that differ from release
# 2.1's are in flow/lp_3.0.tcl.

ifeq ($(LP),)

.PHONY: lp-src lp-sim lp-function

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(ECO2_PATCHES) lp/rtl.patch lp/tb.patch
LP_NEW_RTL := rtl/gpa_memgate.sv
LP_RTL = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(filter rtl/gpa_pkg.sv,$(RTL_SOURCES)) $(SPARES_NEW_RTL) $(LP_NEW_RTL) $(filter-out rtl/gpa_pkg.sv,$(RTL_SOURCES)))
LP_SETTINGS ?= $(SPARES_SETTINGS) flow/lp_3.0.tcl
# Simulation model of the memory gates' cell, which the locked models lack
LP_MODELS := lp/models/ICGx8DC_ASAP7_75t_L.sv
LP_CONFIG := signoff/$(TOP)_lp.toml

LP_VARS = GRADE=1200 SPARES=2.1 LP=3.0 BUILD=$(LP_DIR) RTL_SOURCES="$(LP_RTL)" \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) CHECKS_SDCS="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" \
  SIGNOFF_CONFIG=$(LP_CONFIG) SIGNOFF_BUILD=$(BUILD) FLOW_SETTINGS="$(LP_SETTINGS)" FLOW_INPUTS="$(GRADE_INPUTS)" \
  FLOORPLAN_CELL_AREA=$(GRADE_CELL_AREA) SYNTH_DONT_TOUCH="$(SPARES_DONT_TOUCH)" ECO_ROUNDS=$(SPARES_ECO_ROUNDS) \
  CHECKS_CELL_MODELS="$(wildcard tb/models/*.sv) $(SPARES_MODELS) $(LP_MODELS)" REVISION_RELEASE=3.0 INSERTION_PORT_GATES_ALLOWED=0

# Release 2.2's sources with the respin's patch
# The frozen sources get the patches of releases 1.1, 2.0, 2.1 and 2.2 and
# then the respin's own; the design description names the copies, and the
# simulator's file list gains the revision cells' models, the memory gate
# wrapper and its cell's model.
$(LP_DIR)/src.md5: FORCE
	$(call stamp,$(LP_PATCHES) $(SPARES_MODELS) $(LP_MODELS) $(RTL_SOURCES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) design.json,$(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC))

$(LP_SRC)/design.json: $(LP_DIR)/src.md5
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb design.json $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  echo "lp: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(LP_SRC) < $$patch || exit 1; \
	done
	python3 scripts/grade_design.py --design $(LP_SRC)/design.json --src $(LP_SRC) \
	  --clock clk --period $(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC)
	{ sed -E -e 's#^(rtl|tb)/#$(LP_SRC)/\1/#' -e 's#^($(LP_SRC)/rtl/gpa_pkg.sv)$$#\1\n$(LP_SRC)/$(SPARES_NEW_RTL)\n$(LP_SRC)/$(LP_NEW_RTL)#' $(LP_SRC)/tb/files.f; \
	  for model in $(SPARES_MODELS) $(LP_MODELS); do echo $$model; done; } > $(LP_SRC)/files.f

lp-src: $(LP_SRC)/design.json

# Simulate one test of release 3.0's bench on its RTL
LP_TEST ?= regs
lp-sim: $(LP_SRC)/design.json
	@mkdir -p $(LP_DIR)/sim
	@echo "lp: simulating test=$(LP_TEST) on release 3.0's sources"
	@$(SIM) $(SIM_FILE_LIST) $(LP_SRC)/files.f $(SIM_TOP) gpa_tb $(SIM_SEED) +test=$(LP_TEST) > $(LP_DIR)/sim/$(LP_TEST).log 2>&1; \
	  tail -2 $(LP_DIR)/sim/$(LP_TEST).log
	@tail -1 $(LP_DIR)/sim/$(LP_TEST).log | grep -qx "BENCH PASS"

# Function checks of release 3.0's configuration, as CI runs them
lp-function: $(LP_SRC)/design.json
	signoff run $(LP_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(LP_DIR)/signoff/function

# Views of release 3.0 against release 2.2's, with the arcs of every port group
.PHONY: lp-compare-views signoff-3.0
lp-compare-views:
	$(MAKE) --no-print-directory compare-views COMPARE_OLD=$(ECO2_DIR)/views COMPARE_NEW=$(LP_DIR)/views \
	  COMPARE_DEF=$(LP_DIR)/finish/$(TOP).def COMPARE_DIR=$(LP_DIR)/compare COMPARE_LABELS="2.2 3.0" \
	  COMPARE_PORTS="axi_* pt_* ahb_* irq scan_*"

# Sign-off of release 3.0 once release 2.2 is built: the sign-off command, the
# own checks with the field's and the revision's, and the views against
# release 2.2's, whose DEF the frozen check also reads
signoff-3.0: $(LP_SRC)/design.json
	@test -f $(ECO2_DIR)/finish/$(TOP).def || { echo "signoff: release 2.2 is not built ($(ECO2_DIR)/finish/$(TOP).def)"; exit 1; }
	@failed=0; \
	$(MAKE) --no-print-directory $(LP_VARS) signoff-layout || { echo "signoff: release 3.0's sign-off failed"; failed=1; }; \
	$(MAKE) --no-print-directory lp-compare-views || { echo "signoff: lp-compare-views failed"; failed=1; }; \
	exit $$failed

# Any stage or check of release 3.0: make lp-TARGET runs TARGET in its make
lp-%: $(LP_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $(LP_VARS) $*

endif

# Layout picture of release 3.0 with the memory gates marked (make lp-gates-picture)
ifneq ($(LP),)
.PHONY: gates-picture
LP_PNG := doc/layout_3.0.png
gates-picture: $(FINAL_ODB)
	$(RUN) $(PYTHON_EXE) scripts/draw_final.py --def $(FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --top $(TOP) --width 900 --mark 'u_(clock|write|read)_gate\.u_icg$$' --mark-size 6 --out $(LP_PNG)
	@ls -l $(LP_PNG)
endif

# Release 3.0's own targets, read by both makes
-include lp/checks.mk
-include lp/power.mk
