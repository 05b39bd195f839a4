# Power and repair-buffer checks of the derivative

ifeq ($(LP)$(ECO2),)

.PHONY: lanes4-power-estimate lp-duty-mutant lp-duty-mutant-copy lp-duty-mutant-clean lp-duty-mutant-fault

# Power estimate of release 4.0 from release 3.0's sign-off output
# The workload time is the derivative's, until a layout measures it; once the
# derivative has sign-off output, its figures stand beside the estimate.
LANES4_WORKLOAD_NS ?= 82000
LANES4_LIMITS := signoff/$(TOP)_lanes4.limits.toml
LANES4_MEASURED ?= $(LANES4_DIR)/signoff_full
LANES4_POWER_ESTIMATE = $(LANES4_DIR)/power/estimate.rst

lanes4-power-estimate:
	@test -f $(LP_DIR)/signoff_full/report.json || { echo "power estimate: FAIL no sign-off output in $(LP_DIR)/signoff_full"; exit 1; }
	$(RUN) python3 scripts/power_estimate.py $(LP_DIR)/signoff_full --limits $(LANES4_LIMITS) --workload-ns $(LANES4_WORKLOAD_NS) \
	  $(if $(wildcard $(LANES4_MEASURED)/report.json),--measured $(LANES4_MEASURED)) --out $(LANES4_POWER_ESTIMATE)

# A memory gate held open changes no function, so the bench passes and only
# the duty monitor sees it. Both copies start from release 3.0's sources; the
# unpatched copy must pass the duty check, and the faulted one must fail it
# at row buffer 6's read clock pin and nowhere else.
DUTY_FAULT := tests/cases/rowbuf_read_gate_open.patch
DUTY_FAULT_PIN := u_stream.u_cornerturn.g_buffer[6].u_rowbuf.u_ram/rclk
DUTY_FAULT_DIR = $(LANES4_DIR)/g14
DUTY_FAULT_LOG = $(DUTY_FAULT_DIR)/fault/duty/$(DUTY_TEST).log

# Copy release 3.0's sources into one folder of the check
# Shell text: $(1) is the folder.
define duty_copy
rm -rf $(1) && mkdir -p $(1) && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/design.json $(1)/ && \
sed -e "s#^$(LP_SRC)/#$(1)/#" $(LP_SRC)/files.f > $(1)/files.f
endef

lp-duty-mutant-copy: $(LP_SRC)/design.json $(DUTY_MONITOR) $(DUTY_FAULT)
	@echo "duty fault: copying $(LP_SRC) to $(DUTY_FAULT_DIR)/clean and $(DUTY_FAULT_DIR)/fault"
	@$(call duty_copy,$(DUTY_FAULT_DIR)/clean)
	@$(call duty_copy,$(DUTY_FAULT_DIR)/fault)
	@head -1 $(DUTY_FAULT) | grep -q "^Deliberate fault" || { echo "duty fault: FAIL $(DUTY_FAULT) does not begin with its fault line"; exit 1; }
	@patch --no-backup-if-mismatch -s -t -p1 -d $(DUTY_FAULT_DIR)/fault -i $(realpath $(DUTY_FAULT)) \
	  || { echo "duty fault: FAIL $(DUTY_FAULT) does not apply"; exit 1; }

lp-duty-mutant-clean: lp-duty-mutant-copy
	@echo "duty fault: release 3.0's sources, which must pass"
	$(call duty_run,$(DUTY_FAULT_DIR)/clean,$(DUTY_FAULT_DIR)/clean/duty/$(DUTY_TEST).log,$(LP_DUTY_ARGS))

# The faulted run is expected to fail the recipe's own DUTY PASS test, so its
# errors are ignored here and its log is judged below.
.IGNORE: lp-duty-mutant-fault
lp-duty-mutant-fault: lp-duty-mutant-clean
	@echo "duty fault: $(DUTY_FAULT) applied, which must fail"
	@rm -f $(DUTY_FAULT_LOG)
	$(call duty_run,$(DUTY_FAULT_DIR)/fault,$(DUTY_FAULT_LOG),$(LP_DUTY_ARGS))

lp-duty-mutant: lp-duty-mutant-fault
	@test -f $(DUTY_FAULT_LOG) || { echo "duty fault: FAIL no log $(DUTY_FAULT_LOG)"; exit 1; }
	@grep -qx "BENCH PASS" $(DUTY_FAULT_LOG) || { echo "duty fault: FAIL the bench did not pass on the faulted copy ($(DUTY_FAULT_LOG))"; exit 1; }
	@grep -q "^DUTY FAIL" $(DUTY_FAULT_LOG) || { echo "duty fault: FAIL the faulted copy has no DUTY FAIL line ($(DUTY_FAULT_LOG))"; exit 1; }
	@misses=$$(grep -c "^duty: MISS" $(DUTY_FAULT_LOG)); \
	grep -qF "duty: MISS $(DUTY_FAULT_PIN) saw" $(DUTY_FAULT_LOG) && [ "$$misses" = 1 ] \
	  || { echo "duty fault: FAIL one miss at $(DUTY_FAULT_PIN) expected, $$misses found ($(DUTY_FAULT_LOG))"; exit 1; }
	@echo "duty fault: pass, the duty check passes on release 3.0's sources and fails at $(DUTY_FAULT_PIN) alone with the fault"

endif

# Repair buffers by cause on a finished layout, a report for the run record
# make lp-buffers-by-cause counts release 3.0's, make lanes4-buffers-by-cause
# the derivative's.
.PHONY: buffers-by-cause
buffers-by-cause:
	@mkdir -p $(CHECKS_DIR)
	@echo "buffers: counting the repair buffers of $(CHECKS_ODB)"
	@CHECK_ODB=$(CHECKS_ODB) $(RUN) $(PNR) scripts/report_buffers.tcl > $(CHECKS_DIR)/buffers.log 2>&1 \
	  || { grep "^buffers:" $(CHECKS_DIR)/buffers.log; grep -i -E "error|fatal" $(CHECKS_DIR)/buffers.log | tail -5; echo "buffers: FAIL"; exit 1; }
	@grep -q "^buffers: [0-9]* repair buffers of [0-9]* placed" $(CHECKS_DIR)/buffers.log \
	  || { echo "buffers: FAIL no table in $(CHECKS_DIR)/buffers.log"; exit 1; }
	@sed -n '/^cause /,$$p' $(CHECKS_DIR)/buffers.log
