# Release 4.0: the four-lane derivative of the grade

ifeq ($(LANES4),)

.PHONY: lanes4-src lanes4-sim lanes4-function

LANES4_DIR := $(BUILD)/lanes4
LANES4_SRC := $(LANES4_DIR)/src
LANES4_PATCHES := $(LP_PATCHES) lanes4/rtl.patch lanes4/tb.patch
LANES4_RTL = $(patsubst rtl/%,$(LANES4_SRC)/rtl/%,$(filter rtl/gpa_pkg.sv,$(RTL_SOURCES)) $(SPARES_NEW_RTL) $(LP_NEW_RTL) $(filter-out rtl/gpa_pkg.sv,$(RTL_SOURCES)))
LANES4_SETTINGS ?= $(LP_SETTINGS) flow/lanes4_4.0.tcl
LANES4_CONFIG := signoff/$(TOP)_lanes4.toml

LANES4_VARS = GRADE=1200 SPARES=2.1 LP=3.0 LANES4=4.0 BUILD=$(LANES4_DIR) RTL_SOURCES="$(LANES4_RTL)" \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) CHECKS_SDCS="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" \
  SIGNOFF_CONFIG=$(LANES4_CONFIG) SIGNOFF_BUILD=$(BUILD) FLOW_SETTINGS="$(LANES4_SETTINGS)" FLOW_INPUTS="$(GRADE_INPUTS)" \
  FLOORPLAN_CELL_AREA=$(GRADE_CELL_AREA) SYNTH_DONT_TOUCH="$(SPARES_DONT_TOUCH)" ECO_ROUNDS=$(SPARES_ECO_ROUNDS) \
  CHECKS_CELL_MODELS="$(wildcard tb/models/*.sv) $(SPARES_MODELS) $(LP_MODELS)" REVISION_RELEASE=4.0 INSERTION_PORT_GATES_ALLOWED=0

# Release 3.0's sources with the derivative's patch
# The frozen sources get the patches of releases 1.1 to 3.0 and then the
# derivative's own; the file list is release 3.0's.
$(LANES4_DIR)/src.md5: FORCE
	$(call stamp,$(LANES4_PATCHES) $(SPARES_MODELS) $(LP_MODELS) $(RTL_SOURCES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) design.json,$(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC))

$(LANES4_SRC)/design.json: $(LANES4_DIR)/src.md5
	rm -rf $(LANES4_SRC) && mkdir -p $(LANES4_SRC)
	cp -r rtl tb design.json $(LANES4_SRC)/
	for patch in $(LANES4_PATCHES); do \
	  echo "lanes4: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(LANES4_SRC) < $$patch || exit 1; \
	done
	python3 scripts/grade_design.py --design $(LANES4_SRC)/design.json --src $(LANES4_SRC) \
	  --clock clk --period $(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC)
	{ sed -E -e 's#^(rtl|tb)/#$(LANES4_SRC)/\1/#' -e 's#^($(LANES4_SRC)/rtl/gpa_pkg.sv)$$#\1\n$(LANES4_SRC)/$(SPARES_NEW_RTL)\n$(LANES4_SRC)/$(LP_NEW_RTL)#' $(LANES4_SRC)/tb/files.f; \
	  for model in $(SPARES_MODELS) $(LP_MODELS); do echo $$model; done; } > $(LANES4_SRC)/files.f

lanes4-src: $(LANES4_SRC)/design.json

# Simulate one test of release 4.0's bench on its RTL
LANES4_TEST ?= regs
lanes4-sim: $(LANES4_SRC)/design.json
	@mkdir -p $(LANES4_DIR)/sim
	@echo "lanes4: simulating test=$(LANES4_TEST) on release 4.0's sources"
	@$(SIM) $(SIM_FILE_LIST) $(LANES4_SRC)/files.f $(SIM_TOP) gpa_tb $(SIM_SEED) +test=$(LANES4_TEST) > $(LANES4_DIR)/sim/$(LANES4_TEST).log 2>&1; \
	  tail -2 $(LANES4_DIR)/sim/$(LANES4_TEST).log
	@tail -1 $(LANES4_DIR)/sim/$(LANES4_TEST).log | grep -qx "BENCH PASS"

# Function checks of release 4.0's configuration, as CI runs them
lanes4-function: $(LANES4_SRC)/design.json
	signoff run $(LANES4_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(LANES4_DIR)/signoff/function

# Views of release 4.0 against release 3.0's, with the arcs of every port group
.PHONY: lanes4-compare-views signoff-4.0
lanes4-compare-views:
	$(MAKE) --no-print-directory compare-views COMPARE_OLD=$(LP_DIR)/views COMPARE_NEW=$(LANES4_DIR)/views \
	  COMPARE_DEF=$(LANES4_DIR)/finish/$(TOP).def COMPARE_DIR=$(LANES4_DIR)/compare COMPARE_LABELS="3.0 4.0" \
	  COMPARE_PORTS="axi_* pt_* ahb_* irq scan_*"

# Sign-off of release 4.0 once release 3.0 is built: the sign-off command, the
# own checks with the field's and the revision's, and the views against
# release 3.0's, whose DEF the frozen check also reads
signoff-4.0: $(LANES4_SRC)/design.json
	@test -f $(LP_DIR)/finish/$(TOP).def || { echo "signoff: release 3.0 is not built ($(LP_DIR)/finish/$(TOP).def)"; exit 1; }
	@failed=0; \
	$(MAKE) --no-print-directory $(LANES4_VARS) signoff-layout || { echo "signoff: release 4.0's sign-off failed"; failed=1; }; \
	$(MAKE) --no-print-directory lanes4-compare-views || { echo "signoff: lanes4-compare-views failed"; failed=1; }; \
	exit $$failed

# Any stage or check of release 4.0: make lanes4-TARGET runs TARGET in its make
lanes4-%: $(LANES4_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $(LANES4_VARS) $*

endif

# Congestion and region reports of a clocked or placed layout
# make lanes4-congestion routes the clocked database as the global route stage
# does, accepts its overflow, and maps the usage of each gcell from the
# guides; make lanes4-regions gives the central region's room, content and
# bin density and the cells of each unit in each region.
ifneq ($(LANES4),)
.PHONY: congestion regions
REGIONS_DIR ?= $(BUILD)/regions
REGIONS_DEF ?= $(PLACE_DIR)/6_detail_place.def
REGIONS_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
congestion: $(CTS_ODB)
	@mkdir -p $(REGIONS_DIR)
	$(BACKEND_ENV) CHECK_ODB=$(CTS_ODB) CHECK_REPORTS=$(REGIONS_DIR) $(RUN) $(PNR) scripts/report_congestion.tcl > $(REGIONS_DIR)/congestion.log 2>&1 \
	  || { tail -20 $(REGIONS_DIR)/congestion.log; exit 1; }
	@grep -E "^congestion:|^ *(Layer|M[0-9]|Total) " $(REGIONS_DIR)/congestion.log
	$(PYTHON_EXE) scripts/report_regions.py --def $(REGIONS_DEF) --lef $(REGIONS_LEFS) --guide $(REGIONS_DIR)/route.guide \
	  --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --congestion-png $(REGIONS_DIR)/congestion.png

regions: $(REGIONS_DEF)
	@mkdir -p $(REGIONS_DIR)
	$(PYTHON_EXE) scripts/report_regions.py --def $(REGIONS_DEF) --lef $(REGIONS_LEFS) --png $(REGIONS_DIR)/regions.png

# Layout picture of release 4.0 with its cells coloured by unit (make lanes4-lanes-picture)
.PHONY: lanes-picture
LANES4_PNG := doc/layout_4.0.png
lanes-picture: $(FINAL_ODB)
	@mkdir -p $(REGIONS_DIR)
	$(RUN) $(PYTHON_EXE) scripts/report_regions.py --def $(FINAL_DEF) --lef $(REGIONS_LEFS) --width 1800 --png $(REGIONS_DIR)/final.png \
	  | tee $(REGIONS_DIR)/final.txt
	convert $(REGIONS_DIR)/final.png -resize 900x -colors 32 $(LANES4_PNG)
	@ls -l $(LANES4_PNG)
endif

# Release 4.0's own targets, read by both makes
-include lanes4/checks.mk
-include lanes4/power.mk
