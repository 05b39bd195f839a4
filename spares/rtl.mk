# Release 2.1's revision cells
# Read by both makes; the targets run in release 2.1's make, as make spares-lec-rtl
# and make spares-check-revision.

ifneq ($(SPARES),)

.PHONY: lec-rtl check-revision

# Release 2.0's RTL against release 2.1's, both through release 2.1's synthesized netlist
LEC_RTL_DIR := $(BUILD)/lec_rtl
LEC_RTL_GOLDEN ?= $(SIGNOFF_BUILD)/g1200/src/design.json
lec-rtl: $(SYNTH_NETLIST)
	$(RUN) $(LEC_RTL) $(TOP) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(LEC_RTL_DIR) "$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(LEC_RTL_GOLDEN) $(BUILD)/src/design.json

# REVISION as the routed wiring sets it, against the interface document's ID table
REVISION_DEF ?= $(BUILD)/finish/$(TOP).def
REVISION_RELEASE ?= 2.1
check-revision:
	python3 scripts/check_revision.py --def $(REVISION_DEF) --table doc/interface.rst --release $(REVISION_RELEASE)

endif
