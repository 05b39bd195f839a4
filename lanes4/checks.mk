# Release 4.0's own function checks

ifeq ($(LANES4),)

.PHONY: lanes4-open-workload lanes4-open-plants lanes4-latency-faults lanes4-holds

# Release 3.0's checks of the memory gates on release 4.0's sources
lanes4-open-workload: $(LANES4_SRC)/design.json
	$(call lp_open_workload_recipe,$(LANES4_SRC),$(LANES4_DIR)/open,release 4.0)

lanes4-open-plants: $(LANES4_SRC)/design.json
	$(call lp_open_plants_recipe,$(LANES4_SRC),$(LANES4_DIR)/plants)

lanes4-latency-faults: $(LANES4_SRC)/design.json
	$(call lp_latency_faults_recipe,$(LANES4_SRC),$(LANES4_DIR)/faults,$(LANES4_VARS),$(LANES4_RTL))

# Frames held by the hazard check, with the monitor as a second top
# At four lanes a P4 strip at k = 64 has one slot, so the workload must see
# holds. The same monitor must fail on a copy whose sequencer ignores the
# hazard check, because that copy reads words before their writes.
HOLD_MONITOR := tests/gpa_hold_monitor.sv
HOLD_DIR := $(LANES4_DIR)/holds
HOLD_FAULT := tests/cases/seq_no_hazard_hold.patch

define hold_run
echo "holds: simulating test=$(2) with the hold monitor on $(1)"; \
$(RUN) $(SIM) $(SIM_FILE_LIST) $(1)/files.f $(HOLD_MONITOR) $(SIM_TOP) gpa_tb $(SIM_TOP) gpa_hold_monitor $(SIM_SEED) \
  +test=$(2) +period_ns=$(GRADE_PERIOD_NS) $(3) > $(4) 2>&1; \
grep -E "^(holds: (block|MISS|STALE)|BENCH|HOLDS)" $(4) | head -20 | sed 's/^/  /'
endef

lanes4-holds: $(LANES4_SRC)/design.json $(HOLD_MONITOR)
	@mkdir -p $(HOLD_DIR)
	@failed=""; \
	for test in workload k128 k256; do \
	  log=$(HOLD_DIR)/$$test.log; \
	  $(call hold_run,$(LANES4_SRC),$$test,$$([ $$test = workload ] && echo +expect_holds),$$log); \
	  grep -qx "BENCH PASS" $$log && grep -q "^HOLDS PASS" $$log || failed="$$failed $$test"; \
	done; \
	folder=$(HOLD_DIR)/no_hazard_hold; \
	echo "holds: applying $(HOLD_FAULT) to a copy in $$folder/src"; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(LANES4_SRC) $$folder/src || exit 1; \
	patch --no-backup-if-mismatch -s -t -p1 -d $$folder/src -i $$(realpath $(HOLD_FAULT)) || { echo "holds: FAIL $(HOLD_FAULT) does not apply"; exit 1; }; \
	sed -e "s#^$(LANES4_SRC)/#$$folder/src/#" $(LANES4_SRC)/files.f > $$folder/src/files.f; \
	$(call hold_run,$$folder/src,workload,+expect_holds,$$folder/workload.log); \
	if grep -q "^HOLDS FAIL" $$folder/workload.log && grep -q "^holds: MISS .* before an earlier frame's write" $$folder/workload.log; then \
	  echo "holds: the monitor fails on the copy without the hazard check"; \
	else \
	  echo "holds: FAIL the monitor does not fail on the copy without the hazard check (log $$folder/workload.log)"; failed="$$failed no_hazard_hold"; \
	fi; \
	if [ -n "$$failed" ]; then echo "holds: FAIL:$$failed"; exit 1; fi; \
	echo "holds: pass, every frame reads its words after their writes, and the workload's hazard holds are counted"

# Cycle figures of the interface document
# A copy of each level's bench gets a test that starts blocks at random phases
# of the core's frames, at the least and greatest r, and prints each block's
# CYCLES, its irq and DONE timing and its most outstanding reads. Each run is
# level:logk:pairs:period_ns:memory latency; the long latency shows the most
# reads that a P5 store issues.
.PHONY: lanes4-cycle-figures
CYCLE_FIGURES_DIR := $(LANES4_DIR)/cycle_figures
CYCLE_FIGURES_PATCH := tests/cases/cycle_figures.patch
CYCLE_FIGURES_RUNS := lanes4:6:40:0.833:40 lanes4:7:12:0.833:40 lanes4:8:6:0.833:40 lanes4:9:1:0.833:1200 \
  lp:6:40:0.833:40 lp:7:12:0.833:40 lp:6:40:0.943:40 lp:7:12:0.943:40

lanes4-cycle-figures: $(LANES4_SRC)/design.json $(LP_SRC)/design.json tests/gpa_cycle_figures.svh $(CYCLE_FIGURES_PATCH)
	@rm -rf $(CYCLE_FIGURES_DIR) && mkdir -p $(CYCLE_FIGURES_DIR)
	@for level in lanes4 lp; do \
	  source=$(BUILD)/$$level/src; copy=$(CYCLE_FIGURES_DIR)/$$level; \
	  echo "cycle figures: applying $(CYCLE_FIGURES_PATCH) to a copy of $$source/tb"; \
	  mkdir -p $$copy && cp -r $$source/tb $$copy/ || exit 1; \
	  patch --no-backup-if-mismatch -s -t -p1 -d $$copy -i $$(realpath $(CYCLE_FIGURES_PATCH)) || { echo "cycle figures: FAIL the patch does not apply to $$level"; exit 1; }; \
	  sed -e "s#^$$source/tb/#$$copy/tb/#" $$source/files.f > $$copy/files.f; \
	done
	@logs=""; \
	for run in $(CYCLE_FIGURES_RUNS); do \
	  IFS=: read level logk pairs period latency <<< "$$run"; \
	  log=$(CYCLE_FIGURES_DIR)/$$level-$$logk-$$period-$$latency.log; \
	  echo "cycle figures: simulating $$level, logk $$logk, $$pairs pairs at $$period ns, memory latency $$latency"; \
	  $(RUN) $(SIM) $(SIM_FILE_LIST) $(CYCLE_FIGURES_DIR)/$$level/files.f $(SIM_INCLUDE)tests $(SIM_TOP) gpa_tb $(SIM_SEED) \
	    +test=cycle_figures +logk=$$logk +pairs=$$pairs +jitter=1 +period_ns=$$period +latency=$$latency \
	    +watchdog_us=100000 > $$log 2>&1; \
	  logs="$$logs $$level-$$period-$$latency=$$log"; \
	done; \
	python3 scripts/cycle_figures.py $$logs

endif
