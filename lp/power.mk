# Power plan of release 3.0

ifeq ($(LP)$(ECO2),)

.PHONY: eco2-duty lp-duty lp-power-plan

# Duty of the memories and register groups in the workload run
# The monitor is a second top beside the locked bench. The clock runs at the
# grade's period, as in sign-off's power run. In release 2.2 every macro
# clock pin sees every edge; in release 3.0 each sees only its enabled edges.
DUTY_MONITOR := tests/gpa_duty_monitor.sv
DUTY_TEST := workload
ECO2_DUTY_ARGS ?=
LP_DUTY_ARGS ?= +duty_gated
ECO2_DUTY_LOG := $(ECO2_DIR)/duty/$(DUTY_TEST).log
LP_DUTY_LOG := $(LP_DIR)/duty/$(DUTY_TEST).log

# duty_run(sources, log, monitor arguments)
define duty_run
	@mkdir -p $(dir $(2))
	@echo "duty: simulating test=$(DUTY_TEST) with the duty monitor on $(1)"
	@$(RUN) $(SIM) $(SIM_FILE_LIST) $(1)/files.f $(DUTY_MONITOR) $(SIM_TOP) gpa_tb $(SIM_TOP) gpa_duty_monitor $(SIM_SEED) \
	  +test=$(DUTY_TEST) +period_ns=$(GRADE_PERIOD_NS) $(3) > $(2) 2>&1; \
	  grep -E "^(duty: (memory|group|gate|MISS)|BENCH|DUTY)" $(2)
	@grep -qx "BENCH PASS" $(2)
	@grep -q "^DUTY PASS" $(2)
endef

eco2-duty: $(ECO2_SRC)/design.json $(DUTY_MONITOR)
	$(call duty_run,$(ECO2_SRC),$(ECO2_DUTY_LOG),$(ECO2_DUTY_ARGS))

lp-duty: $(LP_SRC)/design.json $(DUTY_MONITOR)
	$(call duty_run,$(LP_SRC),$(LP_DUTY_LOG),$(LP_DUTY_ARGS))

# Power tables of release 2.2's sign-off and, once it exists, release 3.0's
# The expected savings come from release 2.2's power and its duty run.
POWER_PLAN_OLD ?= $(BUILD)/eco2/signoff_full
POWER_PLAN_NEW ?= $(LP_DIR)/signoff_full
POWER_PLAN_LIMITS_OLD := signoff/$(TOP)_1200.limits.toml
POWER_PLAN_LIMITS_NEW := signoff/$(TOP)_lp.limits.toml
POWER_PLAN := $(LP_DIR)/power/plan.rst

lp-power-plan: eco2-duty
	@test -f $(POWER_PLAN_OLD)/report.json || { echo "power plan: no sign-off output in $(POWER_PLAN_OLD)"; exit 1; }
	@if [ -f $(POWER_PLAN_NEW)/report.json ]; then \
	  folders="$(POWER_PLAN_OLD) $(POWER_PLAN_NEW)"; limits="$(POWER_PLAN_LIMITS_OLD) $(POWER_PLAN_LIMITS_NEW)"; \
	else \
	  echo "power plan: no sign-off output in $(POWER_PLAN_NEW) yet, so release 2.2's tables stand alone"; \
	  folders="$(POWER_PLAN_OLD)"; limits="$(POWER_PLAN_LIMITS_OLD)"; \
	fi; \
	$(RUN) python3 scripts/power_plan.py $$folders --labels 2.2 3.0 --limits $$limits --duty $(ECO2_DUTY_LOG) --out $(POWER_PLAN)

endif
