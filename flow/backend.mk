# Back-end stages

.PHONY: cts route eco finish gds views signoff clock-report layout-picture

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
$(eval $(call backend_stage,11_finish,flow/finish.tcl,$(ECO_ODB),$(FINAL_ODB)))

cts: $(CTS_ODB)
route: $(DETAIL_ROUTE_ODB)
eco: $(ECO_ODB)
finish: $(FINAL_ODB)

# Clock tree figures on any saved stage
CLOCK_REPORT_ODB ?= $(CTS_ODB)
clock-report: $(CLOCK_REPORT_ODB)
	$(BACKEND_ENV) CHECK_ODB=$(CLOCK_REPORT_ODB) $(RUN) $(PNR) scripts/report_clock_tree.tcl 2>&1 \
	| grep "^clock report:" | tee $(dir $(CLOCK_REPORT_ODB))clock_report.txt
