# Release 2.2: the output-base lock as a metal-only change on release 2.1's layout

ifeq ($(ECO2),)

.PHONY: eco2-src eco2-sim eco2-function

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(SPARES_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(filter rtl/gpa_pkg.sv,$(RTL_SOURCES)) $(SPARES_NEW_RTL) $(filter-out rtl/gpa_pkg.sv,$(RTL_SOURCES)))
ECO2_CONFIG := signoff/$(TOP)_eco2.toml

ECO2_VARS = GRADE=1200 SPARES=2.1 ECO2=2.2 BUILD=$(ECO2_DIR) RTL_SOURCES="$(ECO2_RTL)" \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) CHECKS_SDCS="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" \
  SIGNOFF_CONFIG=$(ECO2_CONFIG) SIGNOFF_BUILD=$(BUILD) FLOW_SETTINGS="$(SPARES_SETTINGS)" FLOW_INPUTS="$(GRADE_INPUTS)" \
  FLOORPLAN_CELL_AREA=$(GRADE_CELL_AREA) SYNTH_DONT_TOUCH="$(SPARES_DONT_TOUCH)" \
  CHECKS_CELL_MODELS="$(wildcard tb/models/*.sv) $(SPARES_MODELS)" ECO2_START=$(SPARES_DIR)/finish/11_finish.odb \
  REVISION_RELEASE=2.2

# Release 2.1's sources with the change
# The frozen sources get the patches of releases 1.1, 2.0 and 2.1 and then
# release 2.2's own; the design description names the copies.
$(ECO2_DIR)/src.md5: FORCE
	$(call stamp,$(ECO2_PATCHES) $(SPARES_MODELS) $(RTL_SOURCES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) design.json,$(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC))

$(ECO2_SRC)/design.json: $(ECO2_DIR)/src.md5
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	python3 scripts/grade_design.py --design $(ECO2_SRC)/design.json --src $(ECO2_SRC) \
	  --clock clk --period $(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC)
	{ sed -E -e 's#^(rtl|tb)/#$(ECO2_SRC)/\1/#' -e 's#^($(ECO2_SRC)/rtl/gpa_pkg.sv)$$#\1\n$(ECO2_SRC)/$(SPARES_NEW_RTL)#' $(ECO2_SRC)/tb/files.f; \
	  for model in $(SPARES_MODELS); do echo $$model; done; } > $(ECO2_SRC)/files.f

eco2-src: $(ECO2_SRC)/design.json

# Simulate one test of release 2.2's bench on its RTL
ECO2_TEST ?= regs
eco2-sim: $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2_DIR)/sim
	@echo "eco2: simulating test=$(ECO2_TEST) on release 2.2's sources"
	@$(SIM) $(SIM_FILE_LIST) $(ECO2_SRC)/files.f $(SIM_TOP) gpa_tb $(SIM_SEED) +test=$(ECO2_TEST) > $(ECO2_DIR)/sim/$(ECO2_TEST).log 2>&1; \
	  tail -2 $(ECO2_DIR)/sim/$(ECO2_TEST).log
	@tail -1 $(ECO2_DIR)/sim/$(ECO2_TEST).log | grep -qx "BENCH PASS"

# Function checks of release 2.2's configuration, as CI runs them
eco2-function: $(ECO2_SRC)/design.json
	signoff run $(ECO2_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(ECO2_DIR)/signoff/function

# Views of release 2.2 against release 2.1's
# Only the register file changed, so the arcs of every port but the AHB ones
# and irq (the register file's own, on hclk) must hold. The new wires couple
# to neighbours that run through the register region, such as two
# pass-through inputs whose first buffers stand beside cluster h00, which
# moved their arcs by up to 1.6 ps in the scratch trial; a move past 2 ps
# fails, and every move past 0.5 ps is listed.
.PHONY: eco2-compare-views signoff-2.2
eco2-compare-views:
	$(MAKE) --no-print-directory compare-views COMPARE_OLD=$(SPARES_DIR)/views COMPARE_NEW=$(ECO2_DIR)/views \
	  COMPARE_DEF=$(ECO2_DIR)/finish/$(TOP).def COMPARE_DIR=$(ECO2_DIR)/compare COMPARE_LABELS="2.1 2.2" \
	  COMPARE_PORTS="axi_* pt_* ahb_* irq scan_*" COMPARE_HELD="axi_* pt_* scan_*" COMPARE_HELD_TOLERANCE=2.0

# Sign-off of release 2.2 once release 2.1 is built: the sign-off command,
# the own checks with the field's, the revision's and the mask list, and the
# views against release 2.1's
signoff-2.2: $(ECO2_SRC)/design.json
	@test -f $(SPARES_DIR)/finish/11_finish.odb || { echo "signoff: release 2.1 is not built ($(SPARES_DIR)/finish/11_finish.odb)"; exit 1; }
	@failed=0; \
	$(MAKE) --no-print-directory $(ECO2_VARS) signoff-eco2 || { echo "signoff: release 2.2's sign-off failed"; failed=1; }; \
	$(MAKE) --no-print-directory eco2-compare-views || { echo "signoff: eco2-compare-views failed"; failed=1; }; \
	exit $$failed

# Any stage or check of release 2.2: make eco2-TARGET runs TARGET in its make
eco2-%: $(ECO2_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $(ECO2_VARS) $*

endif

# Release 2.2's make: the change on release 2.1's finished layout
ifneq ($(ECO2),)

.PHONY: eco-plan eco-cells eco-route

ECO2_PLAN_DIR := $(BUILD)/plan
ECO2_NETS := $(ECO2_PLAN_DIR)/nets.csv
ECO2_MAPPING := $(ECO2_PLAN_DIR)/mapping.csv
ECO2_START_NETLIST := $(patsubst %/11_finish.odb,%/$(TOP).v,$(ECO2_START))

# Find the nets that the change reads by their function
$(ECO2_NETS): $(ECO2_START_NETLIST) eco/eco2/find_nets.py
	@mkdir -p $(@D)
	$(RUN) $(PYTHON_EXE) eco/eco2/find_nets.py --netlist $(ECO2_START_NETLIST) --libs $(SLOW_LIBS) $(MACRO_LIBS) --out $@ \
	  > $(ECO2_PLAN_DIR)/find_nets.log 2>&1 || { tail -5 $(ECO2_PLAN_DIR)/find_nets.log; exit 1; }
	@tail -1 $(ECO2_PLAN_DIR)/find_nets.log

# Map the change onto spares near the register file
$(ECO2_MAPPING): $(ECO2_START) $(ECO2_NETS) eco/eco2/plan.tcl eco/eco2/change.tcl
	$(FLOW_ENV) FLOW_INPUT=$(ECO2_START) ECO2_NETS=$(ECO2_NETS) ECO2_MAPPING=$@ \
	  $(RUN) $(PNR) eco/eco2/plan.tcl > $(ECO2_PLAN_DIR)/plan.log 2>&1 || { tail -20 $(ECO2_PLAN_DIR)/plan.log; exit 1; }
	@grep "^eco2 plan:" $(ECO2_PLAN_DIR)/plan.log

eco-plan: $(ECO2_MAPPING)

# Rewire the spares, route the touched nets with the rest held, and splice
# their wiring into the rewired design; the flow's finish stage follows
ECO2_CELLS_ODB := $(ECO_DIR)/12_eco2_cells.odb
ECO2_ROUTE_ODB := $(ECO_DIR)/13_eco2_route.odb
BACKEND_ENV += ECO2_MAPPING=$(ECO2_MAPPING) ECO2_CELLS=$(ECO2_CELLS_ODB)
BACKEND_COMMON += $(ECO2_MAPPING) eco/eco2/change.tcl

$(eval $(call backend_stage,12_eco2_cells,eco/eco2/cells.tcl,$(ECO2_START),$(ECO2_CELLS_ODB)))
$(eval $(call backend_stage,13_eco2_route,eco/eco2/route.tcl,$(ECO2_CELLS_ODB),$(ECO2_ROUTE_ODB)))
$(eval $(call backend_stage,14_eco2_splice,eco/eco2/splice.tcl,$(ECO2_ROUTE_ODB),$(LAST_ECO_ODB)))

$(ECO_DIR)/12_eco2_cells.md5: $(ECO2_MAPPING)

eco-cells: $(ECO2_CELLS_ODB)
eco-route: $(ECO2_ROUTE_ODB)

# The spares that the change took are judged as logic and marked in the list
SPARES_MAPPING := $(ECO2_MAPPING)

# Equivalence of the hand-off netlist with the RTL, in two proofs
# Against the RTL directly the prover leaves the response registers' next
# states undecided, since the change rebuilt their logic from spares, so the
# hand-off netlist is proved equal to release 2.2's synthesized netlist, and
# that netlist to the RTL. The LOCK flop is named after its register there
# (tools/README.rst).
LEC_CHANGE_DIR := $(BUILD)/lec_change
.PHONY: lec-change
lec-change: $(VIEWS_DIR)/$(TOP)_func_ss.lib $(SYNTH_NETLIST) $(ECO2_MAPPING)
	$(RUN) $(LEC) $(TOP) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/lec_synth "$(SLOW_LIBS) $(MACRO_LIBS)" $(RTL_SOURCES)
	@spare=$$(awk -F, '$$2 == "flop" { print $$3 }' $(ECO2_MAPPING)); \
	register=$$(awk -F, '$$2 == "flop" { print "u_regs." $$1 }' $(ECO2_MAPPING)); \
	register=$$(grep -o -m1 "$${register//./\\.}\$$[A-Za-z0-9_]*" $(SYNTH_NETLIST)) || { echo "lec-change: FAIL no register for $$spare"; exit 1; }; \
	$(RUN) $(LEC_CHANGE) $(TOP) $(VIEWS_DIR)/$(TOP).v $(SYNTH_NETLIST) $(LEC_CHANGE_DIR) "$(SLOW_LIBS) $(MACRO_LIBS)" "$$spare=$$register"

OWN_SIGNOFF_CHECKS := $(patsubst lec-final,lec-change,$(OWN_SIGNOFF_CHECKS))

# Mask list of the change against release 2.1's layout
# The change is routed on M2 to M4 and reaches the pins through V1; three
# touched nets ran through V4 to M5 in release 2.1 and are routed anew below
# it, so M5 and V4 change as well (runs/eco2-1.rst).
MASK_LIST := $(VIEWS_DIR)/$(TOP)_masks.csv
MASK_LIST_OLD := $(patsubst %/11_finish.odb,%/$(TOP).gds,$(ECO2_START))
MASK_LIST_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5
MASK_LIST_TIMEOUT := 900

$(MASK_LIST): $(MASK_LIST_OLD) $(VIEWS_DIR)/$(TOP).gds scripts/mask_list.py
	@mkdir -p $(@D)
	@timeout $(MASK_LIST_TIMEOUT) $(RUN) $(PYTHON_EXE) scripts/mask_list.py --old $(MASK_LIST_OLD) --new $(VIEWS_DIR)/$(TOP).gds \
	  --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt --labels $(SPARES) $(ECO2) --allow $(MASK_LIST_LAYERS) \
	  --threads 4 --out $@ > $(VIEWS_DIR)/mask_list.log 2>&1 \
	  || { grep "^masks:" $(VIEWS_DIR)/mask_list.log || tail -5 $(VIEWS_DIR)/mask_list.log; rm -f $@; exit 1; }
	@tail -2 $(VIEWS_DIR)/mask_list.log

.PHONY: mask-list
mask-list: $(MASK_LIST)
views: $(MASK_LIST)

# Picture of the change: the used spares filled, over the touched nets'
# wiring, in the register region
ECO2_PNG := doc/eco2_change.png
ECO2_PICTURE_AREA := 85 120 165 195

.PHONY: eco2-picture
eco2-picture: $(FINAL_ODB) $(ECO2_MAPPING)
	$(RUN) $(PYTHON_EXE) scripts/draw_final.py --def $(FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --top $(TOP) --width 700 --area $(ECO2_PICTURE_AREA) \
	  --mark "^($$(awk -F, 'NR > 2 { print $$3 }' $(ECO2_MAPPING) | paste -sd '|'))$$" \
	  --nets $(ECO2_CELLS_ODB:.odb=.nets) --out $(ECO2_PNG)
	@ls -l $(ECO2_PNG)

# Sign-off of the changed layout
# The placement is release 2.1's, which its frozen check holds, so the
# placement checks of a built layout do not run here.
.PHONY: signoff-eco2
signoff-eco2: $(SYNTH_NETLIST) signoff-command signoff-clock
	@failed=0; \
	for target in $(OWN_SIGNOFF_CHECKS) mask-list; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; failed=1; }; \
	done; \
	for status in $(SIGNOFF_STATUS) $(CLOCK_STATUS); do [ "$$(cat $$status)" = 0 ] || { echo "signoff: $$status is $$(cat $$status)"; failed=1; }; done; \
	grep -h "^SIGNOFF" $(BUILD)/signoff_full.log; \
	exit $$failed

endif
