# ============================================================================
# Makefile : Amalfi-DCX implementation flow
# ============================================================================

LEVEL     ?= dcx_head
THREADS   ?= 4
PNR_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR    := build/$(LEVEL)
STAMPS       := $(BUILD_DIR)/stamps
LOGS         := $(BUILD_DIR)/logs
LIB_DIR      := build/flow/lib
SDC          := constraints/$(LEVEL).func.sdc
RTL_FILES    := $(sort $(filter-out rtl/macro/%,$(wildcard rtl/*.sv rtl/*/*.sv)))

export LEVEL THREADS PNR_THREADS FLOW_HOME PLATFORM_DIR BUILD_DIR LIB_DIR SDC RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP    := flow/stamp.sh

# A stage's whole output goes to its log, and its tail to the terminal on a
# failure, since OpenROAD prints Tcl errors outside its own log.
openroad = $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || (tail -n 20 $(LOGS)/$(1).log; exit 1)

# Stages from the clock tree on run on PNR_THREADS. Placement keeps THREADS,
# so that a change of the routing thread count leaves the placed database.
PNR_OPENROAD := openroad -no_init -no_splash -exit -threads $(PNR_THREADS)
openroad_pnr = THREADS=$(PNR_THREADS) $(PNR_OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || (tail -n 20 $(LOGS)/$(1).log; exit 1)
PNR_TOOLS := "yosys=$(shell yosys -V)" "openroad=$(shell openroad -version 2>/dev/null)" \
             PNR_THREADS=$(PNR_THREADS) SDC=$(SDC)

# Stages are redone when the content of their inputs changes, never on file
# dates: each stage depends on a stamp of its inputs, which is rewritten only
# when a hash or a setting in it differs.
TOOLS := "yosys=$(shell yosys -V)" "openroad=$(shell openroad -version 2>/dev/null)" \
         THREADS=$(THREADS) SDC=$(SDC)

.PHONY: all synth floorplan gplace place cts grt route eco final views congestion picture ci-flow ci-check \
        head-views signoff signoff-head-build signoff-top-synth signoff-top-build \
        signoff-head-run signoff-top-run signoff-checks signoff-ir-scaled handoff model ci ci-function-head ci-function-top ci-early-head ci-early-top \
        ci-synth-top ci-reset-x libs FORCE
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

# Placement reads the level's settings, floorplan and grid. The later stages'
# level scripts are stamped with their own stage only.
LEVEL_FILES := $(sort $(filter-out flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/eco.tcl, \
                 $(wildcard flow/$(LEVEL)/*.tcl)))
FLOW_COMMON := flow/common.tcl flow/checks.tcl $(LEVEL_FILES) $(SDC) $(KIT_FILES)
PNR_COMMON  := flow/pnr.tcl $(FLOW_COMMON)
HEAD_VIEWS  := $(addprefix build/dcx_head/views/,dcx_head.lef dcx_head_WC.lib dcx_head_TC.lib \
                 dcx_head_BC.lib)

# The top's floorplan first brings the head's views up to date. Placement is
# stamped on the head's abstract, and the stages from the tree on on its
# timing models too, so that a late timing change of the head leaves the
# top's placement.
# The head keeps its own thread counts whatever the top's are, since they
# are part of its stamps.
HEAD_THREADS     ?= 4
HEAD_PNR_THREADS ?= 8

ifeq ($(LEVEL),amalfi_dcx)
FLOW_COMMON += build/dcx_head/views/dcx_head.lef
PNR_COMMON  += $(HEAD_VIEWS)
LEVEL_DEPENDS := head-views
head-views:
	$(MAKE) LEVEL=dcx_head SDC=constraints/dcx_head.func.sdc THREADS=$(HEAD_THREADS) \
	  PNR_THREADS=$(HEAD_PNR_THREADS) views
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
# Clock tree
# ----------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_cts.odb

# The top's tree allows for the head's measured insertion delay
ifeq ($(LEVEL),amalfi_dcx)
BLOCK_CLOCKS := build/dcx_head/views/dcx_head_WC.clock
endif

$(STAMPS)/4_cts: $(BUILD_DIR)/3_place.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(PNR_TOOLS) -- $< flow/cts.tcl flow/$(LEVEL)/clock.tcl $(BLOCK_CLOCKS) $(PNR_COMMON)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/4_cts | $(LOGS)
	$(call openroad_pnr,4_cts,flow/cts.tcl)
	@grep -E "^summary:|^clock:.*insertion" $(LOGS)/4_cts.log

# ----------------------------------------------------------------------------
# Routing, ECO and final database
# ----------------------------------------------------------------------------

grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
final: $(BUILD_DIR)/final.gds

$(STAMPS)/5_1_grt: $(BUILD_DIR)/4_cts.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(PNR_TOOLS) -- $< flow/global_route.tcl $(PNR_COMMON)

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/5_1_grt | $(LOGS)
	$(call openroad_pnr,5_1_grt,flow/global_route.tcl)
	@grep -E "^summary:|^Total " $(LOGS)/5_1_grt.log

$(STAMPS)/5_2_route: $(BUILD_DIR)/5_1_grt.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(PNR_TOOLS) -- $< flow/detail_route.tcl $(PNR_COMMON)

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/5_2_route | $(LOGS)
	$(call openroad_pnr,5_2_route,flow/detail_route.tcl)
	@grep -E "^summary:|^route:" $(LOGS)/5_2_route.log

$(STAMPS)/5_3_eco: $(BUILD_DIR)/5_2_route.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(PNR_TOOLS) -- $< flow/eco.tcl flow/$(LEVEL)/eco.tcl $(PNR_COMMON)

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/5_3_eco | $(LOGS)
	$(call openroad_pnr,5_3_eco,flow/eco.tcl)
	@grep -E "^summary:|^eco:" $(LOGS)/5_3_eco.log

# The top's GDS takes in the head's
ifeq ($(LEVEL),amalfi_dcx)
BLOCK_GDS := build/dcx_head/final.gds
endif

$(STAMPS)/final: $(BUILD_DIR)/5_3_eco.odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(PNR_TOOLS) -- $< flow/finish.tcl flow/stream.py $(BLOCK_GDS) $(PNR_COMMON)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds &: $(STAMPS)/final | $(LOGS)
	$(call openroad_pnr,final,flow/finish.tcl)
	@grep -E "^summary:|^fill:|^stream:" $(LOGS)/final.log

# ----------------------------------------------------------------------------
# Views of the placed block and layout picture
# ----------------------------------------------------------------------------

# Hand-off views come from the final database. VIEW_STAGE=3_place gives
# ideal-clock views of the placed level for early checks of the top.
VIEW_STAGE ?= final
export VIEW_STAGE
VIEW_INPUTS := $(BUILD_DIR)/$(VIEW_STAGE).odb $(if $(filter final,$(VIEW_STAGE)),$(BUILD_DIR)/final.gds)

views: $(BUILD_DIR)/views/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL)_TC.lib \
       $(BUILD_DIR)/views/$(LEVEL)_BC.lib

$(STAMPS)/views: $(VIEW_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) VIEW_STAGE=$(VIEW_STAGE) -- $(VIEW_INPUTS) flow/views.tcl $(PNR_COMMON)

# One session a corner. The slow session also writes the abstract and, for
# the final database, the netlist, SPEF and constraints.
$(BUILD_DIR)/views/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL)_WC.lib &: $(STAMPS)/views | $(LOGS)
	CORNER=WC $(call openroad,views_WC,flow/views.tcl)
	@grep "^clock:" $(LOGS)/views_WC.log || true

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

# The placed picture, or with PICTURE_STAGE=final the routed one
PICTURE_STAGE ?= 3_place
export PICTURE_STAGE

picture: $(BUILD_DIR)/$(LEVEL).$(PICTURE_STAGE).png

$(STAMPS)/picture_$(PICTURE_STAGE): $(BUILD_DIR)/$(PICTURE_STAGE).odb FORCE | $(STAMPS)
	@$(STAMP) $@ $(TOOLS) -- $< flow/picture.tcl flow/picture.py

$(BUILD_DIR)/$(LEVEL).$(PICTURE_STAGE).png: $(STAMPS)/picture_$(PICTURE_STAGE) | $(LOGS)
	$(call openroad,picture_$(PICTURE_STAGE),flow/picture.tcl)

# ----------------------------------------------------------------------------
# CI: the head through global placement
# ----------------------------------------------------------------------------

ci-flow:
	$(MAKE) LEVEL=dcx_head SDC=constraints/dcx_head.func.sdc ci-check

ci-check: $(BUILD_DIR)/3_1_place_gp.odb | $(LOGS)
	$(call openroad,ci_check,flow/ci_check.tcl)
	@grep "^ci-flow:" $(LOGS)/ci_check.log

# ----------------------------------------------------------------------------
# Sign-off of both levels, head first
# ----------------------------------------------------------------------------

SIGNOFF_CORES      ?= 8
HEAD_SIGNOFF_CORES ?= 6

# Every check runs, and the target fails at the end if any of them failed.
# The record check compares each run with runs/signoff.csv. After a change
# that moves the figures, run once with SIGNOFF_FLAGS=--record and commit it.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS := build/signoff/status
HEAD_MAKE := $(MAKE) LEVEL=dcx_head SDC=constraints/dcx_head.func.sdc THREADS=$(HEAD_THREADS) \
             PNR_THREADS=$(HEAD_PNR_THREADS)
TOP_MAKE  := $(MAKE) LEVEL=amalfi_dcx SDC=constraints/amalfi_dcx.func.sdc

# The top's synthesis runs beside the head's flow, the head's sign-off beside
# the top's flow, and the project's checks beside the top's sign-off. Each
# step leaves its exit status, and the summary reads them all.
signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) libs
	-$(MAKE) -k -j 4 signoff-head-run signoff-top-run signoff-checks signoff-ir-scaled
	@status=0; \
	for step in head-build top-synth top-build head-run top-run floorplan slvt gated reset-x \
	            scan-shift bist power-modes flat-timing ir-scaled; do \
	  if [ ! -f $(SIGNOFF_STATUS)/$$step ]; then \
	    echo "signoff: $$step did not run"; status=1; \
	  elif [ "$$(cat $(SIGNOFF_STATUS)/$$step)" != 0 ]; then \
	    echo "signoff: $$step failed"; status=1; \
	  else \
	    echo "signoff: $$step passed"; \
	  fi; \
	done; \
	exit $$status

# A step's status is written whether it passes or not. A failed build stops
# the steps that need it, a failed check none.
step = $(1); code=$$?; echo $$code > $(SIGNOFF_STATUS)/$(2); exit $$code

signoff-head-build:
	@$(call step,$(HEAD_MAKE) final views && $(HEAD_MAKE) PICTURE_STAGE=final picture,head-build)

signoff-top-synth:
	@$(call step,$(TOP_MAKE) synth,top-synth)

signoff-top-build: signoff-head-build signoff-top-synth
	@$(call step,$(TOP_MAKE) final && $(TOP_MAKE) PICTURE_STAGE=final picture,top-build)

signoff-head-run: signoff-head-build
	-@$(call step,signoff run signoff/dcx_head.toml --out build/signoff/dcx_head \
	  -j $(HEAD_SIGNOFF_CORES) $(SIGNOFF_FLAGS),head-run)

signoff-top-run: signoff-top-build
	-@$(call step,signoff run signoff/amalfi_dcx.toml --out build/signoff/amalfi_dcx \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS),top-run)

# The project's own checks, one after another
signoff-checks: signoff-top-build
	-@status=0; for level in dcx_head amalfi_dcx; do \
	  checks/run.sh floorplan $$level routed build/$$level/final.odb || status=1; \
	done; echo $$status > $(SIGNOFF_STATUS)/floorplan
	-@status=0; for level in dcx_head amalfi_dcx; do \
	  checks/run.sh slvt $$level build/$$level/final.odb || status=1; \
	done; echo $$status > $(SIGNOFF_STATUS)/slvt
	-@status=0; for level in dcx_head amalfi_dcx; do \
	  checks/run.sh gated $$level build/$$level/final.odb || status=1; \
	done; echo $$status > $(SIGNOFF_STATUS)/gated
	-@$(call step,bash checks/reset_x.sh,reset-x)
	-@$(call step,checks/scan_shift.sh build/dcx_head/final.v build/amalfi_dcx/final.v,scan-shift)
	-@$(call step,checks/bist_netlist.sh build/dcx_head/final.v build/amalfi_dcx/final.v,bist)
	-@$(call step,checks/power_modes.sh build/dcx_head/final.v build/amalfi_dcx/final.v \
	  build/dcx_head/final.spef build/amalfi_dcx/final.spef,power-modes)
	-@$(call step,checks/flat_timing.sh build/dcx_head/final.v build/amalfi_dcx/final.v,flat-timing)

signoff-ir-scaled: signoff-head-run signoff-top-run
	-@$(call step,checks/ir_scaled.sh build/signoff/dcx_head/report.json \
	  build/signoff/amalfi_dcx/report.json,ir-scaled)

model:
	model/murphi/run.sh build/model

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

HANDOFF_DIR := build/handoff

# The slow session of the views already copies the final netlist, SPEF and
# functional constraints into each level's views folder, and they are taken
# from there. The kit has one set of extraction rules, so every corner gets
# the same extraction under its own name.
handoff:
	$(MAKE) LEVEL=dcx_head SDC=constraints/dcx_head.func.sdc THREADS=$(HEAD_THREADS) \
	  PNR_THREADS=$(HEAD_PNR_THREADS) VIEW_STAGE=final views
	$(MAKE) LEVEL=amalfi_dcx SDC=constraints/amalfi_dcx.func.sdc VIEW_STAGE=final views
	set -e; \
	for level in dcx_head amalfi_dcx; do \
	  views=build/$$level/views; \
	  out=$(HANDOFF_DIR)/$$level; \
	  rm -rf $$out; \
	  mkdir -p $$out; \
	  cp build/$$level/final.gds $$out/$$level.gds; \
	  cp $$views/$$level.lef $$views/$$level.v $$out/; \
	  for corner in WC TC BC; do \
	    cp $$views/$${level}_$$corner.lib $$out/; \
	    cp $$views/$$level.spef $$out/$${level}_$$corner.spef; \
	  done; \
	  cp $$views/$$level.sdc $$out/$$level.func.sdc; \
	  cp constraints/$$level.shift.sdc $$out/$$level.shift.sdc; \
	done

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The parts run side by side on the machine's 15 cores: two function runs
# of four cores each, and the layout parts on THREADS.
CI_CORES ?= 4

# The kit libraries are unpacked first, since both levels' synthesis would
# otherwise write them at once. -k lets every part report.
ci:
	$(MAKE) libs
	$(MAKE) -k -j 5 ci-function-head ci-function-top ci-early-head ci-early-top ci-reset-x

libs: $(SYNTH_LIBS)

ci-function-head:
	signoff run signoff/dcx_head.toml --only lock,design,bench,mutants,coverage \
	  --out build/ci/dcx_head-function -j $(CI_CORES)

ci-function-top:
	signoff run signoff/amalfi_dcx.toml --only lock,design,bench,mutants,coverage \
	  --out build/ci/amalfi_dcx-function -j $(CI_CORES)

ci-early-head:
	$(MAKE) ci-flow
	checks/run.sh floorplan dcx_head global build/dcx_head/3_1_place_gp.odb
	signoff run signoff/dcx_head.toml --early build/dcx_head/3_1_place_gp.odb \
	  --out build/ci/dcx_head-early

ci-synth-top:
	$(MAKE) LEVEL=amalfi_dcx SDC=constraints/amalfi_dcx.func.sdc synth

# The top's early check reads the head's Liberty, written here from the
# head's placed database with ideal clocks.
ci-early-top: ci-early-head ci-synth-top
	$(MAKE) LEVEL=dcx_head SDC=constraints/dcx_head.func.sdc VIEW_STAGE=3_place views
	signoff run signoff/amalfi_dcx.toml --early build/amalfi_dcx/1_synth.v \
	  --out build/ci/amalfi_dcx-early

ci-reset-x:
	bash checks/reset_x.sh
