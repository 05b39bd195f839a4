# Gdynia-PA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := gdynia_pa
BUILD ?= build
THREADS ?= 8
CPUS ?= 7-14
RUN := taskset -c $(CPUS)

include tools/tools.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBRARY := $(PLATFORM)/lib/NLDM

# Sources
RTL_SOURCES ?= $(filter rtl/gpa_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/gpa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/gdynia_pa_func.sdc
SHIFT_SDC ?= constraints/gdynia_pa_shift.sdc

# Libraries at the slow corner
VT_KINDS := AO INVBUF OA SIMPLE
SLOW_LIBS := $(LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach kind,$(VT_KINDS),$(wildcard $(LIBRARY)/asap7sc7p5t_$(kind)_LVT_SS_nldm_2*.lib.gz)) \
  $(LIBRARY)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(foreach kind,$(VT_KINDS),$(wildcard $(LIBRARY)/asap7sc7p5t_$(kind)_SLVT_SS_nldm_2*.lib.gz))
MACRO_LIBS := $(LIBRARY)/fakeram7_256x256.lib $(LIBRARY)/fakeram7_64x256.lib $(LIBRARY)/fakeregfile_128x64.lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*_SL DFFHQx4* DFFLQ* DFF*_SL DHL*_SL DLL*_SL *_ASAP7_75t_R

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage
# is redone after an edit and not after a checkout that only touches dates.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all synth cells-by-unit floorplan place check-floorplan check-placed lec lec-final early early-netlist ci ci-function ci-model ci-units ci-flow ci-lec ci-eco1 ci-grade ci-spares ci-eco2 ci-lp ci-lanes4 units picture model sim FORCE
all: synth

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_VERSION)$(if $(SYNTH_DONT_TOUCH), $(SYNTH_DONT_TOUCH)))

# Cells instantiated by name that synthesis must keep (release 2.1's
# revision cells); release 1.0 names none
SYNTH_DONT_TOUCH ?=

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_DONT_TOUCH="$(SYNTH_DONT_TOUCH)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(RUN) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# Cells by unit, from a second build that keeps the unit borders
# Cells kept by name are not kept here, since their names change with the
# borders, so the revision cells of release 2.1 on may be folded.
UNITS := gpa_strip gpa_stream gpa_twiddle gpa_lane gpa_seq gpa_regs gpa_link gpa_passthru gpa_reset_sync
LANES ?= 4
UNIT_DIR := $(BUILD)/synth_units_lanes$(LANES)
cells-by-unit: $(SYNTH_DIR)/inputs.md5
	mkdir -p $(UNIT_DIR)
	SYNTH_PARAMETERS="LANES=$(LANES)" SYNTH_DONT_TOUCH= SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(UNIT_DIR)/$(TOP).v SYNTH_REPORTS=$(UNIT_DIR)/reports SYNTH_STAGES=$(UNIT_DIR)/stages \
	SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_KEEP="$(UNITS)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(RUN) $(SYNTH) > $(UNIT_DIR)/synth.log 2>&1 || { tail -30 $(UNIT_DIR)/synth.log; exit 1; }
	grep -E "^=== |cells$$" $(UNIT_DIR)/reports/cells.txt

# Layout stages
# A configuration other than release 1.0 names the files of its own settings
# in FLOW_SETTINGS, which flow/settings.tcl reads last, and the other files
# that those settings read in FLOW_INPUTS, so that the stages see their
# changes.
FLOW_SETTINGS ?=
FLOW_INPUTS ?=
FLOW_ENV = FLOW_TOP=$(TOP) FLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FLOW_SDC=$(FUNC_SDC) FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) FLOW_SETTINGS="$(FLOW_SETTINGS)"
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/vt_cones.tcl flow/signal_tree.tcl flow/regions.tcl flow/spare_field.tcl flow/hold_branches.tcl scripts/report_classes.tcl $(FUNC_SDC) $(FLOW_SETTINGS) $(FLOW_INPUTS)
FLOOR_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place

# flow_stage(name, script, input, output)
define flow_stage
$(dir $(4))$(1).md5: $(3) FORCE
	$$(call stamp,$(3) $(2) $$(FLOW_COMMON),$$(FLOORPLAN_CELL_AREA) $$(SLOW_LIBS))

$(4): $(dir $(4))$(1).md5
	@echo "flow: $(1)"
	$$(FLOW_ENV) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) \
	$$(RUN) $$(PNR) $(2) > $(dir $(4))$(1).log 2>&1 || { tail -40 $(dir $(4))$(1).log; exit 1; }
endef

$(eval $(call flow_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),$(FLOOR_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,2_power_grid,flow/power_grid.tcl,$(FLOOR_DIR)/1_floorplan.odb,$(FLOOR_DIR)/2_power_grid.odb))

floorplan: $(FLOOR_DIR)/2_power_grid.odb
$(eval $(call flow_stage,3_scan_swap,flow/scan_swap.tcl,$(FLOOR_DIR)/2_power_grid.odb,$(PLACE_DIR)/3_scan_swap.odb))
$(eval $(call flow_stage,4_global_place,flow/place_global.tcl,$(PLACE_DIR)/3_scan_swap.odb,$(PLACE_DIR)/4_global_place.odb))
$(eval $(call flow_stage,5_scan_stitch,flow/scan_stitch.tcl,$(PLACE_DIR)/4_global_place.odb,$(PLACE_DIR)/5_scan_stitch.odb))
$(eval $(call flow_stage,6_detail_place,flow/place_detail.tcl,$(PLACE_DIR)/5_scan_stitch.odb,$(PLACE_DIR)/6_detail_place.odb))

place: $(PLACE_DIR)/6_detail_place.odb

# Checks on the placed design
PLACED := $(PLACE_DIR)/6_detail_place.odb
CHECK_ENV = $(FLOW_ENV) CHECK_ODB=$(PLACED) CHECK_SYNTH_AREA=$(SYNTH_DIR)/reports/area.txt CHECK_SDC="$(FUNC_SDC) $(SHIFT_SDC)"

check-floorplan: $(PLACED)
	$(CHECK_ENV) $(RUN) $(PNR) scripts/check_floorplan.tcl 2>&1 | grep "^check:" | tee $(PLACE_DIR)/check_floorplan.txt

check-placed: $(PLACED)
	$(CHECK_ENV) $(RUN) $(PNR) scripts/check_placed.tcl 2>&1 | grep "^check:" | tee $(PLACE_DIR)/check_placed.txt

# Equivalence of the placed netlist
LEC_DIR := $(BUILD)/lec
lec: $(PLACED)
	$(RUN) $(LEC) $(TOP) $(PLACE_DIR)/6_detail_place.v $(SYNTH_DIR)/stages $(LEC_DIR) "$(SLOW_LIBS) $(MACRO_LIBS)" $(RTL_SOURCES)

# Early sign-off on the placed DEF
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# The sign-off configurations name their files under the releases' build folder
SIGNOFF_BUILD ?= $(BUILD)
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) --early $(PLACE_DIR)/6_detail_place.def

# Early sign-off on the synthesized netlist, for a level that CI does not place
early-netlist: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) --early $(SYNTH_NETLIST)

# Flow through placement with its checks

# Layout picture from the DEF
picture: $(PLACED)
	PICTURE_DEF=$(PLACE_DIR)/6_detail_place.def PICTURE_PNG=$(PLACE_DIR)/$(TOP).png $(PICTURE) scripts/draw_layout.tcl
	convert $(PLACE_DIR)/$(TOP).png -resize 900x -colors 64 $(PLACE_DIR)/$(TOP)_small.png

# Reference model and testbench
model:
	python3 model/gpa_model.py cycles

sim:
	$(SIM) $(SIM_FILE_LIST) tb/files.f $(SIM_TOP) gpa_tb $(SIM_SEED)

# Unit testbenches
UNIT_BENCHES := mulmod strip cornerturn
CONFLICT_RUNS := edge writes
UNIT_FILES_mulmod := rtl/gpa_pkg.sv rtl/gpa_mulmod.sv
UNIT_FILES_strip := rtl/gpa_pkg.sv rtl/gpa_bank.sv rtl/gpa_strip.sv tb/models/fakeram7_256x256.sv
UNIT_FILES_cornerturn := rtl/gpa_pkg.sv rtl/gpa_rowbuf.sv rtl/gpa_cornerturn.sv tb/models/fakeregfile_128x64.sv
UNIT_BENCH_DIR := $(BUILD)/units

units: $(addprefix unit-,$(UNIT_BENCHES)) $(addprefix conflict-,$(CONFLICT_RUNS))

unit-%:
	@mkdir -p $(UNIT_BENCH_DIR)
	@echo "units: gpa_$*_tb"
	@$(SIM) $(UNIT_FILES_$*) tests/gpa_$*_tb.sv $(SIM_TOP) gpa_$*_tb $(SIM_SEED) > $(UNIT_BENCH_DIR)/$*.log 2>&1; tail -2 $(UNIT_BENCH_DIR)/$*.log
	@tail -1 $(UNIT_BENCH_DIR)/$*.log | grep -qx "BENCH PASS"

# Double-booked schedules, which pass only when the bank assertion stops them
conflict-%:
	@mkdir -p $(UNIT_BENCH_DIR)
	@echo "units: gpa_strip_tb +test=conflict_$* must fire the bank assertion"
	@! $(SIM) $(UNIT_FILES_strip) tests/gpa_strip_tb.sv $(SIM_TOP) gpa_strip_tb $(SIM_SEED) +test=conflict_$* > $(UNIT_BENCH_DIR)/conflict_$*.log 2>&1
	@grep -m1 "gpa_strip: two" $(UNIT_BENCH_DIR)/conflict_$*.log

# Continuous integration
# Each part below is a step of scripts/ci.sh, which runs them all and counts
# the passed and failed ones.
ci-function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

ci-model:
	python3 model/gpa_model.py selftest

ci-units: units

ci-flow: check-placed check-floorplan early

ci-lec: lec

ci-eco1: eco1-function

ci-grade: grade-function

ci-spares: grade-src spares-function spares-lec-rtl

ci-eco2: eco2-function

ci-lp: lp-function lp-open-workload

ci-lanes4: lanes4-function lanes4-early-netlist lanes4-open-workload lanes4-open-plants lanes4-latency-faults lanes4-holds

ci:
	scripts/ci.sh

# Back-end stages and the project's own sign-off checks
include flow/backend.mk
include scripts/checks.mk
include eco/eco1.mk
include flow/grade.mk
include flow/spares.mk
include eco/eco2.mk
include flow/lp.mk
include flow/lanes4.mk
