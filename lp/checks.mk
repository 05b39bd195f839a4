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

# Whole workload test with every memory on every edge
# A gated macro sees no idle edge, so its model holds its output instead of
# returning unknown data, and a read outside the cycle after the macro's read
# no longer shows. The open model gives every memory the edges that it had in
# release 2.2.
# Recipe: $(1) is the source folder, $(2) the output folder, $(3) the release.
define lp_open_workload_recipe
	@$(call lp_open_list,$(1),$(2)/files.f)
	@echo "open: simulating test=workload on $(3)'s RTL with $(LP_OPEN_MODEL)"
	@$(call lp_workload_shell,$(2)/files.f,$(2)/workload.log,open); \
	  [ $$result = pass ] || { echo "open: FAIL"; exit 1; }; \
	  echo "open: pass, the workload test passes with every memory clocked on every edge"
endef

lp-open-workload: $(LP_SRC)/design.json
	$(call lp_open_workload_recipe,$(LP_SRC),$(LP_OPEN_DIR),release 3.0)

# Late reads planted in copies of a release's sources
# Each plant must fail the open run. Its run with the real gates is only
# reported, because a held macro output can hide the late read there.
# Recipe: $(1) is the source folder, $(2) the output folder.
define lp_open_plants_recipe
	@test -n "$(LP_PLANTS)" || { echo "plants: FAIL no patch in lp/plants"; exit 1; }
	@missed=""; broken=""; \
	for patch in $(LP_PLANTS); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(2)/$$name; \
	  echo "plants: applying $$patch to a copy in $$folder/src"; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(1) $$folder/src || exit 1; \
	  patch --no-backup-if-mismatch -s -t -p1 -d $$folder/src -i $$(realpath $$patch) || { echo "plants: FAIL $$patch does not apply"; exit 1; }; \
	  sed -e "s#^$(1)/#$$folder/src/#" $(1)/files.f > $$folder/src/files.f; \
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
endef

lp-open-plants: $(LP_SRC)/design.json
	$(call lp_open_plants_recipe,$(LP_SRC),$(LP_PLANT_DIR))

# Bank latency benches on faults planted in the strip
# Each fault is applied to a copy of a release's sources, and both latency
# benches must fail on it with their own fail line.
# Recipe: $(1) is the source folder, $(2) the output folder, $(3) the
# release's make variables and $(4) its RTL files. The recipe is marked as a
# recursive make, since the call hides the make command from make's own
# search.
LP_LATENCY_FAULTS := $(sort $(wildcard tests/cases/strip_*.patch))
LP_FAULT_DIR := $(LP_DIR)/faults

define lp_latency_faults_recipe
	@test -n "$(LP_LATENCY_FAULTS)" || { echo "faults: FAIL no patch tests/cases/strip_*.patch"; exit 1; }
	@+missed=""; \
	for patch in $(LP_LATENCY_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(2)/$$name; \
	  echo "faults: applying $$patch to a copy in $$folder/src"; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(1) $$folder/src || exit 1; \
	  patch --no-backup-if-mismatch -s -t -p1 -d $$folder/src -i $$(realpath $$patch) || { echo "faults: FAIL $$patch does not apply"; exit 1; }; \
	  for check in sim rtl; do \
	    log=$$folder/checks/latency/$$check.log; \
	    $(MAKE) --no-print-directory $(3) RTL_SOURCES="$(subst $(1)/,$$folder/src/,$(4))" \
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
endef

lp-latency-faults: $(LP_SRC)/design.json
	$(call lp_latency_faults_recipe,$(LP_SRC),$(LP_FAULT_DIR),$(LP_VARS),$(LP_RTL))

endif
