# ============================================================================
# Makefile : DFB synthesis and layout stages
# ============================================================================

SHELL          := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export SYNTH_DIR := build/synth
export FLOW_DIR  := build/flow
export VIEW_DIR  := build/flow/views

LOG_DIR        := $(FLOW_DIR)/logs
HASH_DIR       := $(FLOW_DIR)/hash

RTL            := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC            := constraints/flow.sdc constraints/dfb.sdc
FLOW_COMMON    := flow/setup.tcl flow/config.tcl $(SDC)
VIEWS          := $(VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                  $(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                  $(VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                  $(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

include tools/tools.mk

# ============================================================================
# Content checkpoints
# ============================================================================

# A stage depends on the hashes of its inputs, and a hash file is rewritten
# only when the content changes, so a stage reruns only on changed content,
# whatever the files' dates say.
hash = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# ============================================================================
# Views and synthesis
# ============================================================================
views: $(VIEWS)

$(VIEWS) &: $(call hash,scripts/make_views.tcl)
	tclsh scripts/make_views.tcl $(VIEW_DIR)

synth: $(SYNTH_DIR)/dfb.v

$(SYNTH_DIR)/dfb.v: $(call hash,$(RTL) $(SDC) $(SYNTH_SCRIPT) $(VIEWS))
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; $(SYNTH_RUN) $(SYNTH_DIR) $(VIEW_DIR) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ============================================================================
# Layout stages
# ============================================================================
STAGES := 1_floorplan 2_taps 3_grid 4_scan 5_place 6_stitch 7_detail

$(FLOW_DIR)/1_floorplan.odb: $(call hash,$(SYNTH_DIR)/dfb.v $(VIEWS) flow/1_floorplan.tcl $(FLOW_COMMON))
	@mkdir -p $(LOG_DIR)
	set -o pipefail; $(PNR_RUN) flow/1_floorplan.tcl 2>&1 | tee $(LOG_DIR)/1_floorplan.log

# Each later stage reads the database of the stage before it.
define later_stage
$(FLOW_DIR)/$(2).odb: $$(call hash,$(FLOW_DIR)/$(1).odb flow/$(2).tcl $(FLOW_COMMON))
	@mkdir -p $(LOG_DIR)
	set -o pipefail; $$(PNR_RUN) flow/$(2).tcl 2>&1 | tee $(LOG_DIR)/$(2).log
endef
$(eval $(call later_stage,1_floorplan,2_taps))
$(eval $(call later_stage,2_taps,3_grid))
$(eval $(call later_stage,3_grid,4_scan))
$(eval $(call later_stage,4_scan,5_place))
$(eval $(call later_stage,5_place,6_stitch))
$(eval $(call later_stage,6_stitch,7_detail))

floorplan: $(FLOW_DIR)/3_grid.odb
place:     $(FLOW_DIR)/7_detail.odb

# ============================================================================
# Checks
# ============================================================================

# placed design against the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/7_detail.odb
	openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# The floorplan check must fail on the placed design with one SRAM turned.
check-floorplan-fails: $(FLOW_DIR)/7_detail.odb
	sed '/- u_coef.u_macro sky130_sram/s/ N ;$$/ W ;/' $(FLOW_DIR)/7_detail.def > $(FLOW_DIR)/turned_sram.def
	! CHECK_DEF=$(FLOW_DIR)/turned_sram.def openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# constraints and taps on the placed design
signoff-early: $(FLOW_DIR)/7_detail.odb
	signoff run signoff/dfb.toml --early $(FLOW_DIR)/7_detail.def

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(HASH_DIR) $(LOG_DIR)

.PHONY: views synth floorplan place check-floorplan check-floorplan-fails signoff-early clean-flow FORCE

# The flow's own checks must stop on a bad constraint, a missing clock and
# a cell cut off its supply.
check-flow-fails: $(FLOW_DIR)/7_detail.odb
	$(PNR_RUN) tests/flow/checks_fail.tcl
.PHONY: check-flow-fails
