# Release 2.0: the 1.2 GHz speed grade of release 1.1
# The grade is release 1.1's RTL built for an 833 ps core clock by the same
# stage scripts, in a build folder of its own. A second make runs each stage
# with the grade's sources, constraints, settings and sign-off configuration;
# only the settings in flow/grade_1200.tcl differ from release 1.0's.

ifeq ($(GRADE),)

.PHONY: grade-src signoff-2.0 grade-compare-views grade-picture

GRADE_DIR := $(BUILD)/g1200
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard grade/1200/*.patch))
GRADE_RTL = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_SOURCES))
GRADE_FUNC_SDC := constraints/gdynia_pa_1200_func.sdc
GRADE_SHIFT_SDC := constraints/gdynia_pa_1200_shift.sdc
GRADE_PERIOD_NS := 0.833

# The outline is release 1.1's: the floorplan is sized from release 1.0's
# synthesized cell area (9,525 um2 at 52% with the macros), not from the
# grade's, so that the die stays 380.16 x 190.08 um.
GRADE_CELL_AREA := 9525

# The grade's own settings: the drop-in (release 1.1's pins) and the levers.
# GRADE_SETTINGS=flow/grade_1200_pins.tcl builds the grade's sources and
# constraints with release 1.0's settings and release 1.1's pins, as the first
# placement of the grade's record was made.
GRADE_SETTINGS ?= flow/grade_1200_pins.tcl flow/grade_1200.tcl
GRADE_INPUTS := flow/pins_1.1.tcl

GRADE_VARS = GRADE=1200 BUILD=$(GRADE_DIR) RTL_SOURCES="$(GRADE_RTL)" \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) CHECKS_SDCS="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" \
  SIGNOFF_CONFIG=signoff/$(TOP)_1200.toml SIGNOFF_BUILD=$(BUILD) FLOW_SETTINGS="$(GRADE_SETTINGS)" FLOW_INPUTS="$(GRADE_INPUTS)" \
  FLOORPLAN_CELL_AREA=$(GRADE_CELL_AREA)

# Release 1.1's sources for the grade
# The frozen sources get release 1.1's patches and any of the grade's own, and
# the design description names the copies, the grade's clock and constraints.
$(GRADE_DIR)/src.md5: FORCE
	$(call stamp,$(GRADE_PATCHES) $(RTL_SOURCES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) design.json,$(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC))

$(GRADE_SRC)/design.json: $(GRADE_DIR)/src.md5
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  echo "grade: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	python3 scripts/grade_design.py --design $(GRADE_SRC)/design.json --src $(GRADE_SRC) \
	  --clock clk --period $(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC)
	sed -E 's#^(rtl|tb)/#$(GRADE_SRC)/\1/#' $(GRADE_SRC)/tb/files.f > $(GRADE_SRC)/files.f

grade-src: $(GRADE_SRC)/design.json

# Any stage or check of the grade: make grade-TARGET runs TARGET in the grade's make
grade-%: $(GRADE_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# Picture of the path classes' worst paths on a stage's layout
GRADE_PICTURE_STAGE ?= place/reports
GRADE_PICTURE_DEF ?= $(GRADE_DIR)/place/6_detail_place.def
GRADE_PICTURE ?= $(GRADE_DIR)/classes.png
grade-picture:
	$(RUN) $(PYTHON_EXE) scripts/draw_classes.py --def $(GRADE_PICTURE_DEF) --lef $(wordlist 2,99,$(STREAM_LEFS)) \
	  --cells $(GRADE_DIR)/$(GRADE_PICTURE_STAGE)/classes.cells --title "$(GRADE_PICTURE_TITLE)" --out $(GRADE_PICTURE)

# Function checks of the grade's configuration, as CI runs them: the locked
# files, the design description at the grade's clock and the locked bench
.PHONY: grade-function
grade-function: $(GRADE_SRC)/design.json
	signoff run signoff/$(TOP)_1200.toml -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(GRADE_DIR)/signoff/function

# Views of the grade against release 1.1's, with the arcs of every port group
grade-compare-views:
	$(MAKE) --no-print-directory compare-views COMPARE_OLD=$(BUILD)/eco1/views COMPARE_NEW=$(GRADE_DIR)/views \
	  COMPARE_DEF=$(GRADE_DIR)/finish/$(TOP).def COMPARE_DIR=$(GRADE_DIR)/compare COMPARE_LABELS="1.1 2.0" \
	  COMPARE_PORTS="axi_* pt_* ahb_* irq scan_*"

# Sign-off of release 2.0: the sign-off command, the own checks, and the views
# against release 1.1's, which the frozen check also reads
signoff-2.0: $(GRADE_SRC)/design.json
	@failed=0; \
	$(MAKE) --no-print-directory $(GRADE_VARS) signoff-layout || { echo "signoff: the grade's sign-off failed"; failed=1; }; \
	$(MAKE) --no-print-directory grade-compare-views || { echo "signoff: grade-compare-views failed"; failed=1; }; \
	exit $$failed

endif
