# Spare field checks, list and picture
# The targets run in release 2.1's make, as make spares-check-spares,
# make spares-spare-list and make spares-spares-picture.

ifneq ($(SPARES),)

.PHONY: check-spares spare-list spares-picture

# Check of the spare field on the finished layout
# SPARES_CHECK_ODB and SPARES_CHECK_DIR name another database and folder,
# for a copy of the layout that the check must refuse.
SPARES_CHECK_ODB ?= $(FINAL_ODB)
SPARES_CHECK_DIR ?= $(CHECKS_DIR)

# A metal-only change names its mapping table, whose spares are judged as logic
SPARES_MAPPING ?=
SPARES_CHECK_TIMEOUT := 600

check-spares:
	@mkdir -p $(SPARES_CHECK_DIR)
	@echo "spares: checking $(SPARES_CHECK_ODB)"
	@$(FLOW_ENV) CHECK_ODB=$(SPARES_CHECK_ODB) CHECK_MAPPING=$(SPARES_MAPPING) CHECK_SYNTH_CELLS=$(SYNTH_DIR)/reports/cells.txt CHECK_SYNTH_AREA=$(SYNTH_DIR)/reports/area.txt \
	  timeout $(SPARES_CHECK_TIMEOUT) $(RUN) $(PNR) scripts/check_spares.tcl > $(SPARES_CHECK_DIR)/spares.log 2>&1; \
	status=$$?; \
	grep "^spares:" $(SPARES_CHECK_DIR)/spares.log | tee $(SPARES_CHECK_DIR)/spares.txt; \
	if [ $$status -ne 0 ]; then \
	  grep -q "^spares: FAIL" $(SPARES_CHECK_DIR)/spares.txt || { grep -i -E "error|fatal" $(SPARES_CHECK_DIR)/spares.log | tail -5; \
	    echo "spares: FAIL the check stopped with status $$status" | tee -a $(SPARES_CHECK_DIR)/spares.txt; }; \
	  exit 1; \
	fi; \
	tail -1 $(SPARES_CHECK_DIR)/spares.txt | grep -qx "spares: pass"

# Spare cell list handed over with the views
SPARE_LIST := $(VIEWS_DIR)/$(TOP)_spares.csv

$(SPARE_LIST): $(FINAL_ODB) scripts/spare_list.tcl $(SPARES_MAPPING)
	@mkdir -p $(@D)
	@$(FLOW_ENV) CHECK_ODB=$(FINAL_ODB) SPARE_MAPPING=$(SPARES_MAPPING) SPARE_LIST=$@ SPARE_LIST_COMMIT=$$(git describe --always --dirty 2>/dev/null || echo unknown) \
	  $(RUN) $(PNR) scripts/spare_list.tcl > $(VIEWS_DIR)/spare_list.log 2>&1 \
	  || { grep "^spare list:" $(VIEWS_DIR)/spare_list.log || tail -5 $(VIEWS_DIR)/spare_list.log; rm -f $@; exit 1; }
	@grep "^spare list:" $(VIEWS_DIR)/spare_list.log

spare-list: $(SPARE_LIST)

# Hand the list over with the views
views: $(SPARE_LIST)

# Picture of the field on the finished DEF
# The register region and the reach come from the settings, read by tclsh.
SPARES_PICTURE ?= doc/spares_2.1.png

spares-picture:
	@test -f $(FINAL_DEF) || { echo "spares picture: FAIL no DEF $(FINAL_DEF)"; exit 1; }
	@set -- $$(echo 'source flow/settings.tcl; puts "[lindex [lsearch -inline -index 0 $$register_regions hclk] 1] $$spare_reach"' \
	  | FLOW_SETTINGS="$(FLOW_SETTINGS)" tclsh); \
	[ $$# -eq 5 ] || { echo "spares picture: FAIL no hclk register region or spare_reach in $(FLOW_SETTINGS)"; exit 1; }; \
	$(RUN) $(PYTHON_EXE) scripts/draw_spares.py --def $(FINAL_DEF) --lef $(wordlist 2,99,$(STREAM_LEFS)) \
	  --region $$1 $$2 $$3 $$4 --reach $$5 --title "Release 2.1: spare clusters on the finished layout" --width 900 --out $(SPARES_PICTURE)

endif
