# ============================================================================
# Makefile : Amalfi-DCX implementation flow
# ============================================================================

LEVEL     ?= dcx_head
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR    := build/$(LEVEL)
STAMPS       := $(BUILD_DIR)/stamps
LOGS         := $(BUILD_DIR)/logs
LIB_DIR      := build/flow/lib
SDC          := constraints/$(LEVEL).func.sdc
RTL_FILES    := $(sort $(filter-out rtl/macro/%,$(wildcard rtl/*.sv rtl/*/*.sv)))

export LEVEL THREADS FLOW_HOME PLATFORM_DIR BUILD_DIR LIB_DIR SDC RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP    := flow/stamp.sh

# A stage's whole output goes to its log, and its tail to the terminal on a
# failure, since OpenROAD prints Tcl errors outside its own log.
openroad = $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || (tail -n 20 $(LOGS)/$(1).log; exit 1)

# Stages are redone when the content of their inputs changes, never on file
# dates: each stage depends on a stamp of its inputs, which is rewritten only
# when a hash or a setting in it differs.
TOOLS := "yosys=$(shell yosys -V)" "openroad=$(shell openroad -version 2>/dev/null)" \
         THREADS=$(THREADS) SDC=$(SDC)

.PHONY: all synth floorplan gplace place views congestion picture ci-flow ci-check head-views FORCE
all: place

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------

# Unpacked slow-corner copies for Yosys and ABC, named GROUP_VT_SS.lib
kit_lib = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)VT_SS_nldm_2*.lib*))
SYNTH_LIBS :=

define unpack_rule
SYNTH_LIBS += $(LIB_DIR)/$(1)_$(2)_SS.lib
$(LIB_DIR)/$(1)_$(2)_SS.lib:
	@mkdir -p $(LIB_DIR)
	zcat -f $(call kit_lib,$(1),$(2)) > $$@.tmp && mv $$@.tmp $$@
endef
$(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(eval $(call unpack_rule,$(group),$(vt)))))

KIT_FILES := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
               $(call kit_lib,$(group),$(vt)) \
               $(subst _SS_,_FF_,$(call kit_lib,$(group),$(vt)))))

# ----------------------------------------------------------------------------
# Level inputs
# ----------------------------------------------------------------------------

LEVEL_FILES := $(sort $(wildcard flow/$(LEVEL)/*.tcl))
FLOW_COMMON := flow/common.tcl flow/checks.tcl $(LEVEL_FILES) $(SDC) $(KIT_FILES)
HEAD_VIEWS  := $(addprefix build/dcx_head/views/,dcx_head.lef dcx_head_WC.lib dcx_head_TC.lib \
                 dcx_head_BC.lib)

# The top's floorplan first brings the head's views up to date
ifeq ($(LEVEL),amalfi_dcx)
FLOW_COMMON += $(HEAD_VIEWS)
LEVEL_DEPENDS := head-views
head-views:
	$(MAKE) LEVEL=dcx_head SDC=constraints/dcx_head.func.sdc views
endif

$(STAMPS) $(LOGS):
	@mkdir -p $@

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(STAMPS)/1_synth: FORCE $(SYNTH_LIBS) | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- flow/synth.tcl flow/$(LEVEL)/setup.tcl $(RTL_FILES) $(SYNTH_LIBS)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/1_synth | $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@grep -A40 "=== $(LEVEL) ===" $(BUILD_DIR)/reports/1_synth_stat.txt | grep -E "cells|area" | head -4

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMPS)/2_floorplan: $(BUILD_DIR)/1_synth.v $(LEVEL_DEPENDS) FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- $< flow/floorplan.tcl flow/scan.tcl flow/pins.tcl $(FLOW_COMMON)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan | $(LOGS)
	$(call openroad,2_floorplan,flow/floorplan.tcl)
	@grep "^summary:" $(LOGS)/2_floorplan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

gplace: $(BUILD_DIR)/3_1_place_gp.odb
place: $(BUILD_DIR)/3_place.odb

$(STAMPS)/3_1_place_gp: $(BUILD_DIR)/2_floorplan.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- $< flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON)

$(BUILD_DIR)/3_1_place_gp.odb: $(STAMPS)/3_1_place_gp | $(LOGS)
	$(call openroad,3_1_place_gp,flow/global_place.tcl)
	@grep "^summary:" $(LOGS)/3_1_place_gp.log

$(STAMPS)/3_2_place_resized: $(BUILD_DIR)/3_1_place_gp.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- $< flow/resize.tcl $(FLOW_COMMON)

$(BUILD_DIR)/3_2_place_resized.odb: $(STAMPS)/3_2_place_resized | $(LOGS)
	$(call openroad,3_2_place_resized,flow/resize.tcl)
	@grep "^summary:" $(LOGS)/3_2_place_resized.log

$(STAMPS)/3_place: $(BUILD_DIR)/3_2_place_resized.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- $< flow/repair_timing.tcl $(FLOW_COMMON)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/3_place | $(LOGS)
	$(call openroad,3_place,flow/repair_timing.tcl)
	@grep "^summary:" $(LOGS)/3_place.log

# ----------------------------------------------------------------------------
# Views of the placed block and layout picture
# ----------------------------------------------------------------------------

views: $(BUILD_DIR)/views/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL)_TC.lib \
       $(BUILD_DIR)/views/$(LEVEL)_BC.lib

$(STAMPS)/views: $(BUILD_DIR)/3_place.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- $< flow/views.tcl $(FLOW_COMMON)

# One session a corner. The slow session also writes the abstract.
$(BUILD_DIR)/views/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL)_WC.lib &: $(STAMPS)/views | $(LOGS)
	CORNER=WC $(call openroad,views_WC,flow/views.tcl)

$(BUILD_DIR)/views/$(LEVEL)_TC.lib: $(BUILD_DIR)/views/$(LEVEL)_WC.lib
	CORNER=TC $(call openroad,views_TC,flow/views.tcl)

$(BUILD_DIR)/views/$(LEVEL)_BC.lib: $(BUILD_DIR)/views/$(LEVEL)_TC.lib
	CORNER=BC $(call openroad,views_BC,flow/views.tcl)

congestion: $(BUILD_DIR)/reports/3_place_routed.rpt

$(STAMPS)/congestion: $(BUILD_DIR)/3_place.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- $< flow/congestion.tcl $(FLOW_COMMON)

$(BUILD_DIR)/reports/3_place_routed.rpt: $(STAMPS)/congestion | $(LOGS)
	$(call openroad,congestion,flow/congestion.tcl)
	@grep -E "^summary:|^Total " $(LOGS)/congestion.log | tail -2

picture: $(BUILD_DIR)/$(LEVEL).place.png

$(STAMPS)/picture: $(BUILD_DIR)/3_place.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- $< flow/picture.tcl flow/picture.py

$(BUILD_DIR)/$(LEVEL).place.png: $(STAMPS)/picture | $(LOGS)
	$(call openroad,picture,flow/picture.tcl)

# ----------------------------------------------------------------------------
# CI: the head through global placement
# ----------------------------------------------------------------------------

ci-flow:
	$(MAKE) LEVEL=dcx_head SDC=constraints/dcx_head.func.sdc ci-check

ci-check: $(BUILD_DIR)/3_1_place_gp.odb | $(LOGS)
	$(call openroad,ci_check,flow/ci_check.tcl)
	@grep "^ci-flow:" $(LOGS)/ci_check.log
