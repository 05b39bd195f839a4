# Release 2.1: the 1.2 GHz grade with a spare field and revision cells
# Release 2.0's sources with the revision cells patched in, built by the same
# stage scripts in a build folder of its own. The spare field is made after
# global placement by flow/spare_field.tcl; the settings that differ from the
# grade's are in flow/spares_2.1.tcl.

ifeq ($(SPARES),)

.PHONY: spares-src

SPARES_DIR := $(BUILD)/spares
SPARES_SRC := $(SPARES_DIR)/src
SPARES_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard spares/*.patch))
SPARES_MODELS := $(sort $(wildcard spares/models/*.sv))
SPARES_NEW_RTL := rtl/gpa_revision_cells.sv
SPARES_RTL = $(patsubst rtl/%,$(SPARES_SRC)/rtl/%,$(filter rtl/gpa_pkg.sv,$(RTL_SOURCES)) $(SPARES_NEW_RTL) $(filter-out rtl/gpa_pkg.sv,$(RTL_SOURCES)))
SPARES_SETTINGS ?= $(GRADE_SETTINGS) flow/spares_2.1.tcl
SPARES_CONFIG := signoff/$(TOP)_spares.toml

# The revision cells are instantiated by name and kept through synthesis
SPARES_DONT_TOUCH := u_regs.u_revision.*

# Two rounds of the ECO stage: the first round's rerouting lengthened a
# 190 um net to a strip bank's input by a quarter (34.4 to 44.0 fF), which
# broke the pin's slew limit of 320 ps (runs/spares-3.rst)
SPARES_ECO_ROUNDS := 2

SPARES_VARS = GRADE=1200 SPARES=2.1 BUILD=$(SPARES_DIR) RTL_SOURCES="$(SPARES_RTL)" \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) CHECKS_SDCS="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" \
  SIGNOFF_CONFIG=$(SPARES_CONFIG) SIGNOFF_BUILD=$(BUILD) FLOW_SETTINGS="$(SPARES_SETTINGS)" FLOW_INPUTS="$(GRADE_INPUTS)" \
  FLOORPLAN_CELL_AREA=$(GRADE_CELL_AREA) SYNTH_DONT_TOUCH="$(SPARES_DONT_TOUCH)" ECO_ROUNDS=$(SPARES_ECO_ROUNDS) \
  CHECKS_CELL_MODELS="$(wildcard tb/models/*.sv) $(SPARES_MODELS)"

# Release 2.0's sources with the revision cells
# The frozen sources get release 1.1's patches, the grade's and release 2.1's;
# the design description names the copies, the grade's clock and constraints,
# and the simulator's file list gains the models of the revision cells.
$(SPARES_DIR)/src.md5: FORCE
	$(call stamp,$(SPARES_PATCHES) $(SPARES_MODELS) $(RTL_SOURCES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) design.json,$(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC))

$(SPARES_SRC)/design.json: $(SPARES_DIR)/src.md5
	rm -rf $(SPARES_SRC) && mkdir -p $(SPARES_SRC)
	cp -r rtl tb design.json $(SPARES_SRC)/
	for patch in $(SPARES_PATCHES); do \
	  echo "spares: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(SPARES_SRC) < $$patch || exit 1; \
	done
	python3 scripts/grade_design.py --design $(SPARES_SRC)/design.json --src $(SPARES_SRC) \
	  --clock clk --period $(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC)
	{ sed -E -e 's#^(rtl|tb)/#$(SPARES_SRC)/\1/#' -e 's#^($(SPARES_SRC)/rtl/gpa_pkg.sv)$$#\1\n$(SPARES_SRC)/$(SPARES_NEW_RTL)#' $(SPARES_SRC)/tb/files.f; \
	  for model in $(SPARES_MODELS); do echo $$model; done; } > $(SPARES_SRC)/files.f

spares-src: $(SPARES_SRC)/design.json

# Function checks of release 2.1's configuration, as CI runs them: the
# locked files, the design description and the locked bench
.PHONY: spares-function spares-compare-views signoff-2.1
spares-function: $(SPARES_SRC)/design.json
	signoff run $(SPARES_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(SPARES_DIR)/signoff/function

# Views of release 2.1 against release 2.0's, with the arcs of every port group
spares-compare-views:
	$(MAKE) --no-print-directory compare-views COMPARE_OLD=$(GRADE_DIR)/views COMPARE_NEW=$(SPARES_DIR)/views \
	  COMPARE_DEF=$(SPARES_DIR)/finish/$(TOP).def COMPARE_DIR=$(SPARES_DIR)/compare COMPARE_LABELS="2.0 2.1" \
	  COMPARE_PORTS="axi_* pt_* ahb_* irq scan_*"

# Sign-off of release 2.1: the sign-off command, the own checks with those
# of the spare field and the revision cells, and the views against release
# 2.0's, whose DEF the frozen check also reads
signoff-2.1: $(SPARES_SRC)/design.json
	@failed=0; \
	$(MAKE) --no-print-directory $(SPARES_VARS) signoff-layout || { echo "signoff: release 2.1's sign-off failed"; failed=1; }; \
	$(MAKE) --no-print-directory spares-compare-views || { echo "signoff: spares-compare-views failed"; failed=1; }; \
	exit $$failed

# Any stage or check of release 2.1: make spares-TARGET runs TARGET in its make
spares-%: $(SPARES_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $(SPARES_VARS) $*

else

# Release 2.1's own checks after the others of each layout
OWN_SIGNOFF_CHECKS += check-revision check-spares spare-list

endif

# Release 2.1's own targets, read by both makes
-include spares/rtl.mk
-include scripts/spares.mk
