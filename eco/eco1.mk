# Release 1.1: the ERROR interrupt and ID revision as an ECO on the routed 1.0 layout

.PHONY: eco1-src eco1-sim eco1-function eco1-synth

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_SOURCES))

# Patch a copy of the frozen sources
# The copy is remade whenever a patch or a frozen source changes, and the
# design description names the copy's files in place of the frozen ones.
$(ECO1_DIR)/src.md5: FORCE
	$(call stamp,$(ECO1_PATCHES) $(RTL_SOURCES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) design.json,)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.md5
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb)/#"$(ECO1_SRC)/\1/#' $(ECO1_SRC)/design.json
	sed -E 's#^(rtl|tb)/#$(ECO1_SRC)/\1/#' $(ECO1_SRC)/tb/files.f > $(ECO1_SRC)/files.f

eco1-src: $(ECO1_SRC)/design.json

# Simulate one test of the patched bench on the patched RTL
ECO1_TEST ?= regs
eco1-sim: $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1_DIR)/sim
	@echo "eco1: simulating test=$(ECO1_TEST) on the patched sources"
	@$(SIM) $(SIM_FILE_LIST) $(ECO1_SRC)/files.f $(SIM_TOP) gpa_tb $(SIM_SEED) +test=$(ECO1_TEST) > $(ECO1_DIR)/sim/$(ECO1_TEST).log 2>&1; \
	  tail -2 $(ECO1_DIR)/sim/$(ECO1_TEST).log
	@tail -1 $(ECO1_DIR)/sim/$(ECO1_TEST).log | grep -qx "BENCH PASS"

# Function checks of the patched sources, as CI runs them
eco1-function: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(ECO1_DIR)/signoff/function

# Synthesize the patched RTL as the reference for equivalence
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SYNTH_DIR)/inputs.md5: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(ECO1_RTL) $(FUNC_SDC) tools/synth.tcl,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_VERSION))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.md5
	rm -rf $(ECO1_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO1_SYNTH_DIR)/reports SYNTH_STAGES=$(ECO1_SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) SYNTH_SOURCES="$(ECO1_RTL)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(RUN) $(SYNTH) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Change the finished 1.0 layout
# Each step saves its database, and a step is redone only when its input or
# script changes.
ECO1_START ?= $(FINAL_ODB)
ECO1_CELLS_ODB := $(ECO1_DIR)/cells/12_eco_cells.odb
ECO1_ROUTE_ODB := $(ECO1_DIR)/route/13_eco_route.odb
ECO1_FINISH_DIR := $(ECO1_DIR)/finish
ECO1_FINAL_ODB := $(ECO1_FINISH_DIR)/14_eco_finish.odb
ECO1_FINAL_DEF := $(ECO1_FINISH_DIR)/$(TOP).def
ECO1_FINAL_GDS := $(ECO1_FINISH_DIR)/$(TOP).gds

$(eval $(call backend_stage,12_eco_cells,eco/eco1/cells.tcl,$(ECO1_START),$(ECO1_CELLS_ODB)))
$(eval $(call backend_stage,13_eco_route,eco/eco1/route.tcl,$(ECO1_CELLS_ODB),$(ECO1_ROUTE_ODB)))
$(eval $(call backend_stage,14_eco_finish,flow/finish.tcl,$(ECO1_ROUTE_ODB),$(ECO1_FINAL_ODB)))

$(ECO1_FINAL_GDS): $(ECO1_FINAL_ODB) scripts/stream_gds.py
	$(RUN) $(PYTHON_EXE) scripts/stream_gds.py --def $(ECO1_FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --black-box $(BLACK_BOXES) --top $(TOP) --out $@ \
	  > $(ECO1_FINISH_DIR)/stream.log 2>&1 || { tail -20 $(ECO1_FINISH_DIR)/stream.log; exit 1; }

.PHONY: eco1-cells eco1-route eco1-finish eco1-gds
eco1-cells: $(ECO1_CELLS_ODB)
eco1-route: $(ECO1_ROUTE_ODB)
eco1-finish: $(ECO1_FINAL_ODB)
eco1-gds: $(ECO1_FINAL_GDS)

# Hand-off views of the changed layout, one session a corner and mode
ECO1_VIEWS_DIR := $(ECO1_DIR)/views

$(ECO1_VIEWS_DIR)/model_%.sdc: $(VIEW_SDC_func) $(VIEW_SDC_shift)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(VIEW_SDC_$*) > $@

# eco1_view_rule(mode, corner)
define eco1_view_rule
$(ECO1_VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(ECO1_FINAL_ODB) $(ECO1_VIEWS_DIR)/model_$(1).sdc flow/views.tcl $(if $(filter shift,$(1)),$(ECO1_VIEWS_DIR)/$(TOP)_func_$(2).lib)
	$$(FLOW_ENV) FLOW_LIBS="$$(VIEW_LIBS_$(2)) $$(MACRO_LIBS)" FLOW_SDC=$(ECO1_VIEWS_DIR)/model_$(1).sdc FLOW_INPUT=$(ECO1_FINAL_ODB) \
	VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_DIR=$(ECO1_VIEWS_DIR) $$(RUN) $$(PNR) flow/views.tcl > $(ECO1_VIEWS_DIR)/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(ECO1_VIEWS_DIR)/views_$(1)_$(2).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco1_view_rule,func,$(corner))))
$(eval $(call eco1_view_rule,shift,ss))

$(ECO1_VIEWS_DIR)/$(TOP)_%.sdc: $(ECO1_FINAL_ODB) flow/views_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(FLOW_ENV) FLOW_SDC=$(VIEW_SDC_$*) FLOW_INPUT=$(ECO1_FINAL_ODB) VIEW_SDC=$@ \
	$(RUN) $(PNR) flow/views_sdc.tcl > $(ECO1_VIEWS_DIR)/views_sdc_$*.log 2>&1 || { tail -20 $(ECO1_VIEWS_DIR)/views_sdc_$*.log; exit 1; }

$(ECO1_VIEWS_DIR)/$(TOP).gds: $(ECO1_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

ECO1_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS_DIR)/$(TOP)_func_$(corner).lib) $(ECO1_VIEWS_DIR)/$(TOP)_shift_ss.lib \
  $(ECO1_VIEWS_DIR)/$(TOP)_func.sdc $(ECO1_VIEWS_DIR)/$(TOP)_shift.sdc $(ECO1_VIEWS_DIR)/$(TOP).gds

.PHONY: eco1-views
eco1-views: $(ECO1_VIEW_FILES)
	@ls -l $(ECO1_VIEWS_DIR)

# Equivalence of the changed hand-off netlist with the patched RTL
.PHONY: eco1-lec-final
eco1-lec-final: $(ECO1_VIEWS_DIR)/$(TOP)_func_ss.lib $(ECO1_SYNTH_NETLIST)
	$(RUN) $(LEC) $(TOP) $(ECO1_VIEWS_DIR)/$(TOP).v $(ECO1_SYNTH_DIR)/stages $(ECO1_DIR)/lec_final "$(SLOW_LIBS) $(MACRO_LIBS)" $(ECO1_RTL)

# The own checks on the changed layout
# Each runs in a make of its own, pointed at the changed layout's files and
# writing under the change's build folder.
ECO1_CHECK_VARS = CHECKS_NETLIST=$(ECO1_FINISH_DIR)/$(TOP).v CHECKS_DEF=$(ECO1_FINAL_DEF) CHECKS_ODB=$(ECO1_FINAL_ODB) \
  CHECKS_SPEF=$(ECO1_FINISH_DIR)/$(TOP).spef CHECKS_RTL="$(ECO1_RTL)" CHECKS_DIR=$(ECO1_DIR)/checks \
  VIEWS_DIR=$(ECO1_VIEWS_DIR) VIEWS_CHECK_ODB=$(ECO1_FINAL_ODB) VIEWS_CHECK_SPEF=$(ECO1_FINISH_DIR)/$(TOP).spef \
  INSERTION_ODB=$(ECO1_FINAL_ODB) INSERTION_VIEWS=$(ECO1_VIEWS_DIR) INSERTION_DIR=$(ECO1_DIR)/checks
ECO1_OWN_CHECKS := own-checks check-views bank-latency-note insertion-report

.PHONY: eco1-own-checks eco1-clock-report
eco1-own-checks: $(ECO1_FINAL_GDS) eco1-views
	@failed=0; \
	for target in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(ECO1_CHECK_VARS) || { echo "eco1: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

ECO1_CLOCK_STATUS := $(ECO1_FINISH_DIR)/clock_report.status
eco1-clock-report: $(ECO1_FINAL_ODB)
	{ $(BACKEND_ENV) CHECK_ODB=$(ECO1_FINAL_ODB) CHECK_SPEF=$(ECO1_FINISH_DIR)/$(TOP).spef $(RUN) $(PNR) scripts/report_clock_tree.tcl; \
	  echo $$? > $(ECO1_CLOCK_STATUS); } 2>&1 | grep "^clock report:" | tee $(ECO1_FINISH_DIR)/clock_report.txt
	@[ "$$(cat $(ECO1_CLOCK_STATUS))" = 0 ]

# Sign-off of release 1.1
ECO1_SIGNOFF_DIR := $(ECO1_DIR)/signoff_full
ECO1_SIGNOFF_STATUS := $(ECO1_DIR)/signoff_full.status

.PHONY: eco1-signoff-command signoff-1.1
eco1-signoff-command: $(ECO1_FINAL_GDS) $(ECO1_SYNTH_NETLIST) $(ECO1_SRC)/design.json
	{ $(RUN) signoff run $(ECO1_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_DIR); \
	  echo $$? > $(ECO1_SIGNOFF_STATUS); } 2>&1 | tee $(ECO1_DIR)/signoff_full.log

signoff-1.1: eco1-signoff-command
	@failed=0; \
	for target in eco1-clock-report eco1-own-checks eco1-lec-final compare-views; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; failed=1; }; \
	done; \
	[ "$$(cat $(ECO1_SIGNOFF_STATUS))" = 0 ] || { echo "signoff: $(ECO1_SIGNOFF_STATUS) is $$(cat $(ECO1_SIGNOFF_STATUS))"; failed=1; }; \
	grep -h "^SIGNOFF" $(ECO1_DIR)/signoff_full.log; \
	exit $$failed

# Picture of the change: the new cells filled, over the wiring around them
ECO1_PNG := doc/eco1_cells.png
ECO1_PICTURE_AREA := 90 100 140 190

.PHONY: eco1-picture
eco1-picture: $(ECO1_FINAL_ODB)
	$(RUN) $(PYTHON_EXE) scripts/draw_final.py --def $(ECO1_FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --top $(TOP) --width 600 --area $(ECO1_PICTURE_AREA) \
	  --mark '^(eco1_|u_regs\.irq_(en|status)\[2\])' --nets $(ECO1_DIR)/route/13_eco_route.nets --out $(ECO1_PNG)
	@ls -l $(ECO1_PNG)
