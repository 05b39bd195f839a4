# Release 1.1: the ERROR interrupt and ID revision as an ECO on the routed 1.0 layout

.PHONY: eco1-src eco1-sim eco1-function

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
	$(SIM) $(SIM_FILE_LIST) $(ECO1_SRC)/files.f $(SIM_TOP) gpa_tb $(SIM_SEED) +test=$(ECO1_TEST)

# Function checks of the patched sources, as CI runs them
eco1-function: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(ECO1_DIR)/signoff/function
