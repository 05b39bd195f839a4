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

endif
