# Back-end stages

.PHONY: cts global-route route eco finish gds views signoff signoff-1.0 signoff-layout signoff-command signoff-clock clock-report layout-picture pin-tables lec-final

# Libraries at the fast and typical corners
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
BACKEND_ENV = $(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)"
BACKEND_COMMON := scripts/report_stage.tcl

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINISH_DIR := $(BUILD)/finish
VIEWS_DIR := $(BUILD)/views
SIGNOFF_DIR := $(BUILD)/signoff_full

CTS_ODB := $(CTS_DIR)/7_cts.odb
GLOBAL_ROUTE_ODB := $(ROUTE_DIR)/8_global_route.odb
DETAIL_ROUTE_ODB := $(ROUTE_DIR)/9_detail_route.odb
ECO_ODB := $(ECO_DIR)/10_eco.odb
FINAL_ODB := $(FINISH_DIR)/11_finish.odb
FINAL_DEF := $(FINISH_DIR)/$(TOP).def
FINAL_GDS := $(FINISH_DIR)/$(TOP).gds

# backend_stage(name, script, input, output)
define backend_stage
$(dir $(4))$(1).md5: $(3) FORCE
	$$(call stamp,$(3) $(2) $$(FLOW_COMMON) $$(BACKEND_COMMON),$$(SLOW_LIBS) $$(FAST_LIBS))

$(4): $(dir $(4))$(1).md5
	@echo "flow: $(1)"
	$$(BACKEND_ENV) FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) \
	$$(RUN) $$(PNR) $(2) > $(dir $(4))$(1).log 2>&1 || { tail -40 $(dir $(4))$(1).log; exit 1; }
endef

$(eval $(call backend_stage,7_cts,flow/cts.tcl,$(PLACED),$(CTS_ODB)))
$(eval $(call backend_stage,8_global_route,flow/route_global.tcl,$(CTS_ODB),$(GLOBAL_ROUTE_ODB)))
$(eval $(call backend_stage,9_detail_route,flow/route_detail.tcl,$(GLOBAL_ROUTE_ODB),$(DETAIL_ROUTE_ODB)))
$(eval $(call backend_stage,10_eco,flow/eco.tcl,$(DETAIL_ROUTE_ODB),$(ECO_ODB)))

# A second round of the ECO stage, on the first round's extracted wires
# Release 2.1 asks for it (ECO_ROUNDS=2): the first round's rerouting can
# lengthen a net that it touched, and only the extraction that follows shows
# the slew or hold that this costs. Releases 1.0 to 2.0 run one round.
ECO_ROUNDS ?= 1
ifneq ($(ECO2_START),)
# Release 2.2 finishes its own ECO stages on release 2.1's layout
LAST_ECO_ODB := $(ECO_DIR)/14_eco2_splice.odb
else ifeq ($(ECO_ROUNDS),2)
LAST_ECO_ODB := $(ECO_DIR)/10_eco_2.odb
$(eval $(call backend_stage,10_eco_2,flow/eco.tcl,$(ECO_ODB),$(LAST_ECO_ODB)))
else
LAST_ECO_ODB := $(ECO_ODB)
endif
$(eval $(call backend_stage,11_finish,flow/finish.tcl,$(LAST_ECO_ODB),$(FINAL_ODB)))

cts: $(CTS_ODB)
global-route: $(GLOBAL_ROUTE_ODB)
route: $(DETAIL_ROUTE_ODB)
eco: $(LAST_ECO_ODB)
finish: $(FINAL_ODB)

# Clock tree figures on any saved stage
CLOCK_REPORT_ODB ?= $(CTS_ODB)
clock-report: $(CLOCK_REPORT_ODB)
	$(BACKEND_ENV) CHECK_ODB=$(CLOCK_REPORT_ODB) $(RUN) $(PNR) scripts/report_clock_tree.tcl 2>&1 \
	| grep "^clock report:" | tee $(dir $(CLOCK_REPORT_ODB))clock_report.txt

# Layout stream
STREAM_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
STREAM_GDS = $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLACK_BOXES := fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64

$(FINAL_GDS): $(FINAL_ODB) scripts/stream_gds.py
	$(RUN) $(PYTHON_EXE) scripts/stream_gds.py --def $(FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --black-box $(BLACK_BOXES) --top $(TOP) --out $@ \
	  > $(FINISH_DIR)/stream.log 2>&1 || { tail -20 $(FINISH_DIR)/stream.log; exit 1; }

gds: $(FINAL_GDS)

# Equivalence of the hand-off netlist
# The synthesis stages are the prover's hints; a metal-only change names the
# stages of the synthesis that its layout's netlist came from.
LEC_FINAL_DIR := $(BUILD)/lec_final
LEC_FINAL_STAGES ?= $(SYNTH_DIR)/stages
lec-final: $(VIEWS_DIR)/$(TOP)_func_ss.lib
	$(RUN) $(LEC) $(TOP) $(VIEWS_DIR)/$(TOP).v $(LEC_FINAL_STAGES) $(LEC_FINAL_DIR) "$(SLOW_LIBS) $(MACRO_LIBS)" $(RTL_SOURCES)

# Hand-off views, one session a corner and mode
# The timing models' constraints leave out the port drivers, which the model
# would otherwise count into every arc. The hand-off SDC keeps them.
VIEW_CORNERS := ss tt ff
VIEW_LIBS_ss = $(SLOW_LIBS)
VIEW_LIBS_tt = $(TYPICAL_LIBS)
VIEW_LIBS_ff = $(FAST_LIBS)
VIEW_SDC_func = $(FUNC_SDC)
VIEW_SDC_shift = $(SHIFT_SDC)

$(VIEWS_DIR)/model_%.sdc: $(VIEW_SDC_func) $(VIEW_SDC_shift)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(VIEW_SDC_$*) > $@

# view_rule(mode, corner)
define view_rule
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(FINAL_ODB) $(VIEWS_DIR)/model_$(1).sdc flow/views.tcl $(if $(filter shift,$(1)),$(VIEWS_DIR)/$(TOP)_func_$(2).lib)
	$$(FLOW_ENV) FLOW_LIBS="$$(VIEW_LIBS_$(2)) $$(MACRO_LIBS)" FLOW_SDC=$(VIEWS_DIR)/model_$(1).sdc FLOW_INPUT=$(FINAL_ODB) \
	VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_DIR=$(VIEWS_DIR) $$(RUN) $$(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$(1)_$(2).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,func,$(corner))))
$(eval $(call view_rule,shift,ss))

$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_ODB) flow/views_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(FLOW_ENV) FLOW_SDC=$(VIEW_SDC_$*) FLOW_INPUT=$(FINAL_ODB) VIEW_SDC=$@ \
	$(RUN) $(PNR) flow/views_sdc.tcl > $(VIEWS_DIR)/views_sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_sdc_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_func_$(corner).lib) $(VIEWS_DIR)/$(TOP)_shift_ss.lib \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/$(TOP).gds
views: $(VIEW_FILES)
	@ls -l $(VIEWS_DIR)

# Picture of the finished layout
# Signal wiring on M2 to M7 without the cells and the M8 and M9 mesh, macros
# outlined and named.
LAYOUT_PNG := doc/layout.png
layout-picture: $(FINAL_ODB)
	$(RUN) $(PYTHON_EXE) scripts/draw_final.py --def $(FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --top $(TOP) --width 900 --out $(LAYOUT_PNG)
	@ls -l $(LAYOUT_PNG)

# Full sign-off from a clean checkout
# Every level is rebuilt where its content changed and then signed off:
# release 1.0, 1.1 (the change on 1.0's finished layout), 2.0 (the 1.2 GHz
# grade), 2.1 (the grade with the spare field), 2.2 (the metal-only change on
# 2.1's finished layout), 3.0 (the low-power respin) and 4.0 (the four-lane
# derivative). The frozen check and the views of each release from 2.0 on
# read the layout of the release before it, so its sign-off waits for that
# layout and not for that sign-off.
#
# The work runs on two lines, each a chain of jobs on its own CPU set, so
# that make -j 2 runs no more than two at a time and no more than two
# sign-offs share the memory. The first line builds 4.0 and signs off 4.0,
# 2.1, 1.1 and 1.0; the second builds the other six layouts and signs off
# 3.0, 2.2 and 2.0. The longest sign-off starts first, and the two lines
# carry about the same work in the measured stage times.
#
# Release 4.0's sign-off runs with no other sign-off beside it: its sign-off
# command alone held 14.5 GB, and with release 3.0's beside it the machine's
# 47 GB ran out and the kernel ended it (runs/lanes4-4.rst). The four pairs
# of other levels' sign-offs that ran side by side in the same run peaked at
# 39.1 to 44.2 GB of used memory, sampled every 30 s. The second line's
# sign-offs therefore wait for release 4.0's to end, whether it passed or not,
# and build their layouts meanwhile.
#
# Each job writes its exit status and its start and end to SIGNOFF_RUN_DIR
# and exits 0, so that a failure stops only the jobs that read its layout;
# the target fails at the end if any status is not 0.
#
# The run needs about SIGNOFF_SPACE_GB of free space in the build folder
# (six levels took 40.5 GB, and release 2.2's full run filled 45 GB before
# the disk ran out), so it checks that first and writes what it took at the
# end.
SIGNOFF_SPACE_GB ?= 60
SIGNOFF_RUN_DIR := $(BUILD)/signoff_run
SIGNOFF_TIMES := $(SIGNOFF_RUN_DIR)/times.log

# CPU sets and sign-off flags of the two lines; two runs with --record at
# once would both rewrite runs/signoff.csv, so give --record to one line only
SIGNOFF_FIRST_CPUS ?= 0-7
SIGNOFF_SECOND_CPUS ?= 8-14
SIGNOFF_FIRST_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_SECOND_FLAGS ?= $(SIGNOFF_FLAGS)

# Jobs of each line, in their order
SIGNOFF_FIRST_ORDER := layout-4.0 signoff-4.0 signoff-2.1 signoff-1.1 signoff-1.0
SIGNOFF_SECOND_ORDER := layout-3.0 layout-1.0 layout-1.1 layout-2.0 layout-2.1 layout-2.2 signoff-3.0 signoff-2.2 signoff-2.0
SIGNOFF_STATUSES := $(patsubst %,$(SIGNOFF_RUN_DIR)/%.status,$(SIGNOFF_FIRST_ORDER) $(SIGNOFF_SECOND_ORDER))

# Goals of the layout jobs; a sign-off job makes the target of its name
SIGNOFF_GOALS_layout-1.0 := views
SIGNOFF_GOALS_layout-1.1 := eco1-views
SIGNOFF_GOALS_layout-2.0 := grade-views
SIGNOFF_GOALS_layout-2.1 := spares-views
SIGNOFF_GOALS_layout-2.2 := eco2-views
SIGNOFF_GOALS_layout-3.0 := lp-views
SIGNOFF_GOALS_layout-4.0 := lanes4-views

# Each job waits for the one before it on its line
signoff_line = $(if $(word 2,$(1)),$(eval $(SIGNOFF_RUN_DIR)/$(word 2,$(1)).status: | $(SIGNOFF_RUN_DIR)/$(firstword $(1)).status)$(call signoff_line,$(wordlist 2,$(words $(1)),$(1))))
$(call signoff_line,$(SIGNOFF_FIRST_ORDER))
$(call signoff_line,$(SIGNOFF_SECOND_ORDER))

# signoff_needs(job, jobs whose layouts it reads)
signoff_needs = $(eval $(SIGNOFF_RUN_DIR)/$(1).status: $(patsubst %,$(SIGNOFF_RUN_DIR)/%.status,$(2)))
$(call signoff_needs,layout-1.1,layout-1.0)
$(call signoff_needs,layout-2.2,layout-2.1)
$(call signoff_needs,signoff-1.0,layout-1.0)
$(call signoff_needs,signoff-1.1,layout-1.1)
$(call signoff_needs,signoff-2.0,layout-2.0 layout-1.1)
$(call signoff_needs,signoff-2.1,layout-2.1 layout-2.0)
$(call signoff_needs,signoff-2.2,layout-2.2 layout-2.1)
$(call signoff_needs,signoff-3.0,layout-3.0 layout-2.2)
$(call signoff_needs,signoff-4.0,layout-4.0 layout-3.0)
$(SIGNOFF_RUN_DIR)/signoff-3.0.status: | $(SIGNOFF_RUN_DIR)/signoff-4.0.status

signoff_line_of = $(if $(filter $(1),$(SIGNOFF_FIRST_ORDER)),FIRST,SECOND)
signoff_cpus = $(SIGNOFF_$(call signoff_line_of,$(1))_CPUS)

# The make of a job runs one recipe at a time, so that a job slot left free
# by the other line never puts two tools on one CPU set.
ifneq ($(SIGNOFF_LINE),)
.NOTPARALLEL:
endif

# Run one job on its line's CPUs
# MAKE is named through SIGNOFF_MAKE, so that make -n signoff lists each job
# instead of running the level's make. Layouts keep THREADS on either line,
# since a layout can change with its thread count; the sign-off command takes
# as many jobs as its line has CPUs.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
$(SIGNOFF_STATUSES): $(SIGNOFF_RUN_DIR)/%.status:
	@$(if $^,failed=$$(for status in $^; do [ "$$(cat $$status)" = 0 ] || basename $$status .status; done | paste -sd ' '); \
	if [ -n "$$failed" ]; then echo "signoff: $* not run: $$failed failed"; echo "not run" > $@; exit 0; fi;) \
	echo "$$(date -u '+%s %FT%TZ') start $* $(call signoff_cpus,$*)" >> $(SIGNOFF_TIMES); \
	echo "signoff: $* started on CPUs $(call signoff_cpus,$*), logged in $(SIGNOFF_RUN_DIR)/$*.log"; \
	$(SIGNOFF_MAKE) $(or $(SIGNOFF_GOALS_$*),$*) SIGNOFF_LINE=$(call signoff_line_of,$*) CPUS=$(call signoff_cpus,$*) \
	  $(if $(SIGNOFF_GOALS_$*),,SIGNOFF_JOBS=$$(taskset -c $(call signoff_cpus,$*) nproc) SIGNOFF_FLAGS="$(SIGNOFF_$(call signoff_line_of,$*)_FLAGS)") \
	  > $(SIGNOFF_RUN_DIR)/$*.log 2>&1; \
	status=$$?; echo $$status > $@; \
	echo "$$(date -u '+%s %FT%TZ') end $* $$status" >> $(SIGNOFF_TIMES); \
	if [ $$status = 0 ]; then echo "signoff: $* passed"; else tail -20 $(SIGNOFF_RUN_DIR)/$*.log; echo "signoff: $* failed"; fi

.PHONY: signoff-jobs
signoff-jobs: $(SIGNOFF_STATUSES)

SIGNOFF_LOGS := $(BUILD)/signoff_full.log $(BUILD)/eco1/signoff_full.log $(BUILD)/g1200/signoff_full.log $(BUILD)/spares/signoff_full.log \
  $(BUILD)/eco2/signoff_full.log $(BUILD)/lp/signoff_full.log $(BUILD)/lanes4/signoff_full.log

# Check the space, run the jobs, and report each job's times, the space
# taken and the time that the host withheld from the CPUs (steal)
# Pinning does not keep the two lines apart on this machine: in the full run
# of 5e638b1 both lost a fifth to a quarter of their CPU time to the host,
# which no log of the run showed.
signoff:
	@mkdir -p $(BUILD)
	@free=$$(df -P -BG $(BUILD)/ | awk 'NR == 2 { sub("G", "", $$4); print $$4 }'); \
	if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_SPACE_GB) ]; then \
	  echo "signoff: FAIL $${free:-no} GB free in $(BUILD), and the run needs $(SIGNOFF_SPACE_GB) GB"; exit 1; \
	fi; \
	echo "signoff: $$free GB free in $(BUILD), the run needs $(SIGNOFF_SPACE_GB) GB"
	@rm -rf $(SIGNOFF_RUN_DIR) && mkdir -p $(SIGNOFF_RUN_DIR)
	@du -s -BM $(BUILD)/ | cut -f1 | tr -d M > $(SIGNOFF_RUN_DIR)/space.start
	@awk '/^cpu / { print $$2 + $$3 + $$4, $$9 }' /proc/stat > $(SIGNOFF_RUN_DIR)/cpu.start
	@echo "$$(date -u '+%s %FT%TZ') start all $(SIGNOFF_FIRST_CPUS),$(SIGNOFF_SECOND_CPUS)" >> $(SIGNOFF_TIMES)
	@$(MAKE) -j 2 --no-print-directory signoff-jobs || echo "signoff: the schedule stopped"
	@echo "$$(date -u '+%s %FT%TZ') end all 0" >> $(SIGNOFF_TIMES)
	@grep -h -s "^SIGNOFF" $(SIGNOFF_LOGS) || true
	@awk '$$3 == "start" { start[$$4] = $$1; began[$$4] = substr($$2, 12, 8); cpus[$$4] = $$5 } \
	  $$3 == "end" { printf "signoff: %-12s on CPUs %-5s %s to %s, %5.0f min, exit %s\n", $$4, cpus[$$4], began[$$4], substr($$2, 12, 8), ($$1 - start[$$4]) / 60, $$5 }' \
	  $(SIGNOFF_TIMES)
	@echo "signoff: the run took $$(( $$(du -s -BM $(BUILD)/ | cut -f1 | tr -d M) - $$(cat $(SIGNOFF_RUN_DIR)/space.start) )) MB in $(BUILD), $$(df -P -BG $(BUILD)/ | awk 'NR == 2 { print $$4 }') left"
	@awk -v hz=$$(getconf CLK_TCK) 'NR == FNR { busy = $$1; steal = $$2; next } /^cpu / { busy = $$2 + $$3 + $$4 - busy; steal = $$9 - steal; \
	  if (busy + steal > 0) printf "signoff: the CPUs worked %.1f h and waited %.1f h for the host (steal, %.0f%%)\n", busy / hz / 3600, steal / hz / 3600, 100 * steal / (busy + steal) }' \
	  $(SIGNOFF_RUN_DIR)/cpu.start /proc/stat
	@failed=$$(for status in $(SIGNOFF_STATUSES); do [ "$$(cat $$status 2>/dev/null)" = 0 ] || basename $$status .status; done | paste -sd ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS := $(BUILD)/signoff_full.status
CLOCK_STATUS := $(FINISH_DIR)/clock_report.status

signoff-command: $(FINAL_GDS) views
	{ $(RUN) signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); \
	  echo $$? > $(SIGNOFF_STATUS); } 2>&1 | tee $(BUILD)/signoff_full.log

signoff-clock: $(FINAL_ODB)
	{ $(BACKEND_ENV) CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINISH_DIR)/$(TOP).spef $(RUN) $(PNR) scripts/report_clock_tree.tcl; \
	  echo $$? > $(CLOCK_STATUS); } 2>&1 | grep "^clock report:" | tee $(FINISH_DIR)/clock_report.txt

# The project's own checks run in a second make, which reads the finished
# layout's files once they exist.
# signoff-layout serves each configuration that is built from the RTL: release
# 1.0 here, and the grade in its own make.
OWN_SIGNOFF_CHECKS := own-checks lec-final check-views bank-latency-note insertion-report vt-by-unit
signoff-1.0: signoff-layout
signoff-layout: signoff-command signoff-clock check-floorplan check-placed
	@failed=0; \
	for target in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; failed=1; }; \
	done; \
	for status in $(SIGNOFF_STATUS) $(CLOCK_STATUS); do [ "$$(cat $$status)" = 0 ] || { echo "signoff: $$status is $$(cat $$status)"; failed=1; }; done; \
	if grep -h "check: FAIL" $(PLACE_DIR)/check_floorplan.txt $(PLACE_DIR)/check_placed.txt; then failed=1; fi; \
	grep -h "^SIGNOFF" $(BUILD)/signoff_full.log; \
	exit $$failed

# Pin order tables for the neighbours and the NoC, from the final DEF
PIN_TABLES_DIR := doc/pins
pin-tables: $(FINAL_ODB)
	python3 scripts/pin_tables.py --def $(FINAL_DEF) --commit $$(git rev-parse --short HEAD) --out $(PIN_TABLES_DIR)
