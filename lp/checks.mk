# Release 3.0's checks of the memory gates

ifeq ($(LP),)

.PHONY: lp-open-workload lp-open-plants lp-latency-faults

LP_OPEN_MODEL := lp/models/gpa_memgate_open.sv
LP_OPEN_DIR := $(LP_DIR)/open
LP_PLANTS := $(sort $(wildcard lp/plants/*.patch))
LP_PLANT_DIR := $(LP_DIR)/plants

# Swap the memory gate wrapper for the always-open model in a file list
# Shell text: $(1) is the source folder, $(2) the new list.
define lp_open_list
test -f $(LP_OPEN_MODEL) || { echo "open: FAIL no model $(LP_OPEN_MODEL)"; exit 1; }; \
test "$$(grep -c -x "$(1)/rtl/gpa_memgate.sv" $(1)/files.f)" = 1 \
  || { echo "open: FAIL $(1)/files.f does not list the memory gate wrapper once"; exit 1; }; \
mkdir -p $$(dirname $(2)); \
sed -e "s#^$(1)/rtl/gpa_memgate.sv\$$#$(LP_OPEN_MODEL)#" $(1)/files.f > $(2); \
! grep -n "rtl/gpa_memgate.sv" $(2) || { echo "open: FAIL the wrapper is still in $(2)"; exit 1; }
endef

# Run the workload test on one file list and sort the outcome
# Shell text: $(1) is the list, $(2) the log, $(3) the label. It leaves
# result set to pass, fail (the bench's own fail line) or broken (neither
# line: a compile error, a crash or a stop), and shows the bench's block
# lines as they come.
LP_WORKLOAD_PROGRESS := ^\[[0-9.]+ ns\] (run workload|block [0-9]+ (.*started|done|output))|ERROR|^BENCH
define lp_workload_shell
start=$$(date +%s%N); \
$(RUN) $(SIM) $(SIM_FILE_LIST) $(1) $(SIM_TOP) gpa_tb $(SIM_SEED) +test=workload 2>&1 | tee $(2) \
  | { grep --line-buffered -E '$(LP_WORKLOAD_PROGRESS)' || true; } | sed -u 's/^/  /'; \
status=$${PIPESTATUS[0]}; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
if [ $$status -eq 0 ] && [ "$$(tail -1 $(2))" = "BENCH PASS" ] && ! grep -q -E 'ERROR|^BENCH FAIL' $(2); then \
  result=pass; \
elif grep -q -x "BENCH FAIL" $(2); then \
  result=fail; \
else \
  result=broken; \
fi; \
echo "$(3): $$result after $$((ms / 1000)).$$((ms % 1000 / 100)) s, $$(grep -c ERROR $(2)) errors," \
  "$$(grep -c -E 'ERROR.*(got [0-9a-f]*x|unknown)' $(2)) of them with unknown data, exit status $$status, log $(2)"
endef

# Whole workload test of release 3.0 with every memory on every edge
# A gated macro sees no idle edge, so its model holds its output instead of
# returning unknown data, and a read outside the cycle after the macro's read
# no longer shows. The open model gives every memory the edges that it had in
# release 2.2.
lp-open-workload: $(LP_SRC)/design.json
	@$(call lp_open_list,$(LP_SRC),$(LP_OPEN_DIR)/files.f)
	@echo "open: simulating test=workload on release 3.0's RTL with $(LP_OPEN_MODEL)"
	@$(call lp_workload_shell,$(LP_OPEN_DIR)/files.f,$(LP_OPEN_DIR)/workload.log,open); \
	  [ $$result = pass ] || { echo "open: FAIL"; exit 1; }; \
	  echo "open: pass, the workload test passes with every memory clocked on every edge"

# Late reads planted in copies of release 3.0's sources
# Each plant must fail the open run. Its run with the real gates is only
# reported, because a held macro output can hide the late read there.
lp-open-plants: $(LP_SRC)/design.json
	@test -n "$(LP_PLANTS)" || { echo "plants: FAIL no patch in lp/plants"; exit 1; }
	@missed=""; broken=""; \
	for patch in $(LP_PLANTS); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(LP_PLANT_DIR)/$$name; \
	  echo "plants: applying $$patch to a copy in $$folder/src"; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(LP_SRC) $$folder/src || exit 1; \
	  patch --no-backup-if-mismatch -s -t -p1 -d $$folder/src -i $$(realpath $$patch) || { echo "plants: FAIL $$patch does not apply"; exit 1; }; \
	  sed -e "s#^$(LP_SRC)/#$$folder/src/#" $(LP_SRC)/files.f > $$folder/src/files.f; \
	  $(call lp_open_list,$$folder/src,$$folder/open.f); \
	  echo "plants: $$name with the always-open model"; \
	  $(call lp_workload_shell,$$folder/open.f,$$folder/open.log,plants: $$name open); \
	  case $$result in \
	    fail) echo "plants: $$name is caught by the open run";; \
	    pass) echo "plants: FAIL $$name passes the open run"; missed="$$missed $$name";; \
	    *) echo "plants: FAIL $$name did not reach the bench's verdict"; missed="$$missed $$name";; \
	  esac; \
	  echo "plants: $$name with the real gates"; \
	  $(call lp_workload_shell,$$folder/src/files.f,$$folder/gated.log,plants: $$name gated); \
	  if [ $$result = broken ]; then echo "plants: FAIL $$name did not reach the bench's verdict"; broken="$$broken $$name"; fi; \
	done; \
	if [ -n "$$missed$$broken" ]; then echo "plants: FAIL, not caught:$${missed:- none}, broken with the real gates:$${broken:- none}"; exit 1; fi; \
	echo "plants: pass, the open run fails on every plant"

# Bank latency benches on faults planted in the strip
# Each fault is applied to a copy of release 3.0's sources, and both
# latency benches must fail on it with their own fail line.
LP_LATENCY_FAULTS := $(sort $(wildcard tests/cases/strip_*.patch))
LP_FAULT_DIR := $(LP_DIR)/faults

lp-latency-faults: $(LP_SRC)/design.json
	@test -n "$(LP_LATENCY_FAULTS)" || { echo "faults: FAIL no patch tests/cases/strip_*.patch"; exit 1; }
	@missed=""; \
	for patch in $(LP_LATENCY_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(LP_FAULT_DIR)/$$name; \
	  echo "faults: applying $$patch to a copy in $$folder/src"; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(LP_SRC) $$folder/src || exit 1; \
	  patch --no-backup-if-mismatch -s -t -p1 -d $$folder/src -i $$(realpath $$patch) || { echo "faults: FAIL $$patch does not apply"; exit 1; }; \
	  for check in sim rtl; do \
	    log=$$folder/checks/latency/$$check.log; \
	    $(MAKE) --no-print-directory $(LP_VARS) RTL_SOURCES="$(subst $(LP_SRC)/,$$folder/src/,$(LP_RTL))" \
	      CHECKS_DIR=$$folder/checks check-bank-latency-$$check > $$folder/$$check.txt 2>&1; \
	    status=$$?; \
	    grep -E "^latency: (FAIL|pass)|took|arrived|never|tag|valid" $$folder/$$check.txt | sed 's/^/  /' | head -12; \
	    if [ $$status -ne 0 ] && grep -q "^latency: FAIL, " $$log; then \
	      echo "faults: $$name is caught by check-bank-latency-$$check"; \
	    else \
	      echo "faults: FAIL $$name is not caught by check-bank-latency-$$check (log $$log)"; missed="$$missed $$name/$$check"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$missed" ]; then echo "faults: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "faults: pass, both latency benches fail on every fault"

endif
