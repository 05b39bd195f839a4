# Gdynia-PA build

TOP := gdynia_pa
BUILD ?= build
THREADS ?= 8
CPUS ?= 7-14
RUN := taskset -c $(CPUS)

include tools/tools.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBRARY := $(PLATFORM)/lib/NLDM

# Sources
RTL_SOURCES ?= $(filter rtl/gpa_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/gpa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/gdynia_pa_func.sdc
SHIFT_SDC := constraints/gdynia_pa_shift.sdc

# Libraries at the slow corner
# The clock gate wrapper names an RVT cell, so the RVT sequential view is read
# for it alone and every other RVT cell stays barred.
VT_KINDS := AO INVBUF OA SIMPLE
SLOW_LIBS := $(LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach kind,$(VT_KINDS),$(wildcard $(LIBRARY)/asap7sc7p5t_$(kind)_LVT_SS_nldm_2*.lib.gz)) \
  $(LIBRARY)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(foreach kind,$(VT_KINDS),$(wildcard $(LIBRARY)/asap7sc7p5t_$(kind)_SLVT_SS_nldm_2*.lib.gz)) \
  $(LIBRARY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(LIBRARY)/fakeram7_256x256.lib $(LIBRARY)/fakeram7_64x256.lib $(LIBRARY)/fakeregfile_128x64.lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*_L ICG*_SL DFFHQx4* DFFLQ* *_ASAP7_75t_R

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage
# is redone after an edit and not after a checkout that only touches dates.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all synth FORCE
all: synth

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(RUN) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)
