# ============================================================================
# Makefile : DFB synthesis and layout stages
# ============================================================================

SHELL          := /bin/bash
.DELETE_ON_ERROR:

# Hash files are made by a pattern rule and must stay. With .SECONDARY in
# its place, a make after a clean build remade the views and every stage.
.NOTINTERMEDIATE:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

# Level of the flow targets: dfb (N = 64) builds in build/, any other
# level in build/LEVEL/ from its own design description. The SRAM views
# are shared.
LEVEL          ?= dfb
export DESIGN  := $(LEVEL)
ifeq ($(LEVEL),dfb)
LEVEL_DIR      := build
DESIGN_JSON    := design.json
else
LEVEL_DIR      := build/$(LEVEL)
DESIGN_JSON    := signoff/$(LEVEL).design.json
endif
export SYNTH_DIR := $(LEVEL_DIR)/synth
export FLOW_DIR  := $(LEVEL_DIR)/flow
export VIEW_DIR  := build/flow/views
export ECO_DIR   := build/eco

# Levels dfb and dfb-90 sign off revision B0, the final layout of the
# flow, and the flight revision is an ECO on it.
DFB_LAYOUT     := build/flow/11_finish
DFB_NETLIST    := build/flow/final.v
DFB_GDS        := build/flow/dfb.gds

LOG_DIR        := $(FLOW_DIR)/logs
HASH_DIR       := $(FLOW_DIR)/hash
SLEW_DIR       := build/slew

RTL            := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC            := constraints/flow.sdc constraints/dfb.sdc
FLOW_COMMON    := flow/setup.tcl flow/config.tcl flow/levels/$(LEVEL).tcl flow/extract.tcl scripts/spare_sites.py $(SDC)
VIEWS          := $(VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                  $(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                  $(VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                  $(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The views are a function of their script and the kit, so the stages hash
# the script and only need the views to exist.
VIEW_SOURCE    := scripts/make_views.tcl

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

# Every level shares the views, so their script's hash is kept beside them
# and not in a level's hash folder, or each level would write them again.
VIEW_HASH      := $(VIEW_DIR)/make_views.tcl.sha256

$(VIEW_HASH): $(VIEW_SOURCE) FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(VIEW_DIR)/views.stamp: $(VIEW_HASH)
	tclsh scripts/make_views.tcl $(VIEW_DIR)
	touch $@

$(VIEWS): $(VIEW_DIR)/views.stamp ;

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: $(call hash,$(RTL) $(SDC) $(SYNTH_SCRIPT) $(VIEW_SOURCE)) | $(VIEWS)
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; $(SYNTH_RUN) $(SYNTH_DIR) $(VIEW_DIR) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ============================================================================
# Layout stages
# ============================================================================
STAGES := 1_floorplan 2_taps 3_grid 4_scan 5_place 6_stitch 7_detail 8_cts 9_groute 10_droute 11_finish

$(FLOW_DIR)/1_floorplan.odb: $(call hash,$(SYNTH_DIR)/$(DESIGN).v $(VIEW_SOURCE) flow/1_floorplan.tcl $(FLOW_COMMON)) | $(VIEWS)
	@mkdir -p $(LOG_DIR)
	set -o pipefail; $(PNR_RUN) flow/1_floorplan.tcl 2>&1 | tee $(LOG_DIR)/1_floorplan.log

# Each later stage reads the database of the stage before it, and the
# SRAM views, whose limits steer its repairs.
define later_stage
$(FLOW_DIR)/$(2).odb: $$(call hash,$(FLOW_DIR)/$(1).odb flow/$(2).tcl $(FLOW_COMMON) $(VIEW_SOURCE)) | $(VIEWS)
	@mkdir -p $(LOG_DIR)
	set -o pipefail; $$(PNR_RUN) flow/$(2).tcl 2>&1 | tee $(LOG_DIR)/$(2).log
endef
$(eval $(call later_stage,1_floorplan,2_taps))
$(eval $(call later_stage,2_taps,3_grid))
$(eval $(call later_stage,3_grid,4_scan))
$(eval $(call later_stage,4_scan,5_place))
$(eval $(call later_stage,5_place,6_stitch))
$(eval $(call later_stage,6_stitch,7_detail))
$(eval $(call later_stage,7_detail,8_cts))
$(eval $(call later_stage,8_cts,9_groute))
$(eval $(call later_stage,9_groute,10_droute))
$(eval $(call later_stage,10_droute,11_finish))

floorplan: $(FLOW_DIR)/3_grid.odb
place:     $(FLOW_DIR)/7_detail.odb
cts:       $(FLOW_DIR)/8_cts.odb
groute:    $(FLOW_DIR)/9_groute.odb
route:     $(FLOW_DIR)/10_droute.odb
finish:    $(FLOW_DIR)/11_finish.odb

# ============================================================================
# GDS and layout picture
# ============================================================================
PLATFORM_DIR   := $(FLOW_HOME)/platforms/sky130hd

$(FLOW_DIR)/11_finish.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/11_finish.odb ;

# The platform's KLayout technology is read from a copy beside the GDS, and
# its LEF paths are replaced by the script.
$(FLOW_DIR)/sky130hd.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	cp $< $@

gds: $(FLOW_DIR)/$(DESIGN).gds

$(FLOW_DIR)/$(DESIGN).gds: $(call hash,$(FLOW_DIR)/11_finish.def scripts/def_to_gds.py $(VIEW_SOURCE)) $(FLOW_DIR)/sky130hd.lyt | $(VIEWS)
	@mkdir -p $(LOG_DIR)
	set -o pipefail; klayout -zz -r scripts/def_to_gds.py -rd source=$(FLOW_DIR)/11_finish.def \
	  -rd lyt=$(FLOW_DIR)/sky130hd.lyt -rd views=$(VIEW_DIR) -rd out=$@ 2>&1 | tee $(LOG_DIR)/gds.log

image: $(FLOW_DIR)/$(DESIGN).png

$(FLOW_DIR)/$(DESIGN).png: $(call hash,$(FLOW_DIR)/11_finish.def scripts/layout_image.tcl $(VIEW_SOURCE)) | $(VIEWS)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/11_finish.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads 4 -exit scripts/layout_image.tcl

# ============================================================================
# Checks
# ============================================================================

# placed design against the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/7_detail.odb
	openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# The floorplan check must fail on the placed design with one SRAM turned.
check-floorplan-fails: $(FLOW_DIR)/7_detail.odb
	sed '/u_coef\.u_macro sky130_sram/s/ N ;$$/ W ;/' $(FLOW_DIR)/7_detail.def > $(FLOW_DIR)/turned_sram.def
	! CHECK_DEF=$(FLOW_DIR)/turned_sram.def openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# constraints and taps on the placed design
signoff-early: $(FLOW_DIR)/7_detail.odb
	signoff run signoff/dfb.toml --early $(FLOW_DIR)/7_detail.def

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.spef $(FLOW_DIR)/$(DESIGN).gds $(FLOW_DIR)/$(DESIGN).png \
	  $(HASH_DIR) $(LOG_DIR)

.PHONY: views synth floorplan place cts groute route finish gds image check-floorplan check-floorplan-fails \
  signoff-early clean-flow FORCE

# The flow's own checks must stop on a bad constraint, a missing clock and
# a cell cut off its supply.
check-flow-fails: $(FLOW_DIR)/7_detail.odb
	$(PNR_RUN) tests/flow/checks_fail.tcl
.PHONY: check-flow-fails

# ============================================================================
# Hand-off views
# ============================================================================
export HANDOFF_DIR  := build/handoff
export VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES       := func shift capture

# One folder for each revision. A revision gives its routed database, DEF,
# netlist, GDS, design description, the prefix of its mode constraints,
# its cell name, the spares that a metal-only change uses and its spare
# report. The level dfb32 hands off its final layout.
dfb_LAYOUT          := $(DFB_LAYOUT)
dfb_NETLIST         := $(DFB_NETLIST)
dfb_GDS             := $(DFB_GDS)
dfb_DESIGN          := design.json
dfb_SDC             :=
dfb_CELL            := dfb
dfb_USED            :=
dfb_SPARES          := build/spares/spares.rpt
dfb-flight_LAYOUT   := $(ECO_DIR)/flight
dfb-flight_NETLIST  := $(ECO_DIR)/flight.v
dfb-flight_GDS      := $(ECO_DIR)/flight.gds
dfb-flight_DESIGN   := design.json
dfb-flight_SDC      := flight_
dfb-flight_CELL     := dfb
dfb-flight_USED     :=
dfb-flight_SPARES   := build/spares/flight/spares.rpt
dfb32_LAYOUT        := build/dfb32/flow/11_finish
dfb32_NETLIST       := build/dfb32/flow/final.v
dfb32_GDS           := build/dfb32/flow/dfb32.gds
dfb32_DESIGN        := signoff/dfb32.design.json
dfb32_SDC           :=
dfb32_CELL          := dfb32
dfb32_USED          :=
dfb32_SPARES        := build/spares/dfb32/spares.rpt
REVISIONS           := dfb dfb-flight dfb32

handoff: $(foreach level,$(REVISIONS) dfb-90,$(HANDOFF_DIR)/$(level)/MANIFEST.txt)

# The results come from each level's own sign-off run and slew check,
# which make signoff runs before the hand-off. Without them the hand-off
# stops here.
build/signoff/%/report.json:
	@echo "handoff: no sign-off report $@ (make signoff runs the sign-off of every level first)"
	@exit 1

$(SLEW_DIR)/%.log:
	@echo "handoff: no slew check log $@ (make check-sram-slew with the level, check-sram-slew-90 or check-sram-slew-flight writes it)"
	@exit 1

# LEVEL: the slew check's log of each corner and mode
slew_logs = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(SLEW_DIR)/$(1)_$(corner)_$(mode).log))

# Each view session runs on four threads, and the flow stages that it
# waits for keep their own count.
$(HANDOFF_DIR)/%: private THREADS := 4

# The open timer's sessions run on four threads too, or on THREADS where
# the command line gives it.
VIEW_THREADS = $(if $(filter command line,$(origin THREADS)),$(THREADS),4)

# The hand-off keeps its own content hashes, so that its views stay
# current whichever LEVEL a later make is given, as the clock report of a
# level is.
handoff_hash = $(addprefix $(HANDOFF_DIR)/hash/,$(addsuffix .sha256,$(1)))

$(HANDOFF_DIR)/hash/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# core clock period of a design description
core_period = $(shell python3 -c 'import json; print(next(clock["period_ns"] \
  for clock in json.load(open("$(1)"))["clocks"] if clock["port"] == "core_clk"))')

# FOLDER LEVEL: the view check of a level's folder. A level that shares
# the layout of another names that folder in LEVEL_SHARED.
view_check = DESIGN=$($(2)_CELL) HANDOFF_DIR=$(1) HANDOFF_SHARED=$($(2)_SHARED) HANDOFF_REFERENCE=$($(2)_REFERENCE) \
  HANDOFF_CORE_PERIOD=$(call core_period,$($(2)_DESIGN)) \
  taskset -c $(CPUS) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/check_views.tcl

# LEVEL: each mode's SDC is read back on the hand-off files alone, in a
# session that starts in an empty folder outside the checkout. The log is
# kept under its run name when a mode fails.
define sdc_readback
@echo "check_handoff_sdc: level $(1), design $($(1)_CELL)"
rm -f $(HANDOFF_DIR)/$(1)/check_sdc.log.run
for mode in $(HANDOFF_MODES); do \
  scratch=$$(mktemp -d /tmp/dfb-sdc.XXXXXX) || exit 1; \
  ( cd $$scratch && DESIGN=$($(1)_CELL) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) HANDOFF_SHARED=$(if $($(1)_SHARED),$(abspath $($(1)_SHARED))) \
    HANDOFF_MODE=$$mode taskset -c $(CPUS) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit \
    $(abspath scripts/check_handoff_sdc.tcl) ) \
    >> $(HANDOFF_DIR)/$(1)/check_sdc.log.run 2>&1; status=$$?; rm -rf $$scratch; \
  if [ $$status -ne 0 ]; then echo "check_handoff_sdc: mode $$mode failed, see $(HANDOFF_DIR)/$(1)/check_sdc.log.run"; exit 1; fi; \
done
grep -h '^sdc\|^FAIL' $(HANDOFF_DIR)/$(1)/check_sdc.log.run
mv $(HANDOFF_DIR)/$(1)/check_sdc.log.run $(HANDOFF_DIR)/$(1)/check_sdc.log
endef

# LEVEL: the view check must fail where the fast view carries the slow
# corner's delays, as a session with several corners loaded would write it.
define bad_views
rm -rf $(HANDOFF_DIR)/bad/$(1)
mkdir -p $(HANDOFF_DIR)/bad/$(1)
cd $(HANDOFF_DIR)/bad/$(1) && ln -s $(filter-out %/$($(1)_CELL)_ff_n40C_1v95.lib,$(wildcard $(abspath $(HANDOFF_DIR)/$(1))/$($(1)_CELL)*)) .
sed 's/$($(1)_CELL)_ss_100C_1v60/$($(1)_CELL)_ff_n40C_1v95/' $(HANDOFF_DIR)/$(1)/$($(1)_CELL)_ss_100C_1v60.lib \
  > $(HANDOFF_DIR)/bad/$(1)/$($(1)_CELL)_ff_n40C_1v95.lib
if $(call view_check,$(HANDOFF_DIR)/bad/$(1),$(1)) > $(HANDOFF_DIR)/bad/$(1)/check_views.log 2>&1; then exit 1; fi
grep '^FAIL: ' $(HANDOFF_DIR)/bad/$(1)/check_views.log
grep -q '^FAIL: clock-to-output at ff_n40C_1v95' $(HANDOFF_DIR)/bad/$(1)/check_views.log
endef

# The mode SDCs are written in the open timer, which their read-back uses.
TIMER_RUN = taskset -c $(CPUS) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit

# REVISION REFERENCE-FOLDER EXTRA-FILES
define handoff_revision
$(1)_OUT       := $(HANDOFF_DIR)/$(1)
$(1)_NAME      := $(HANDOFF_DIR)/$(1)/$($(1)_CELL)
$(1)_REFERENCE := $(2)
$(1)_SPEF      := $$(foreach corner,$(VIEW_CORNERS),$$($(1)_NAME)_$$(corner).spef)
$(1)_LIB       := $$(foreach corner,$(VIEW_CORNERS),$$($(1)_NAME)_$$(corner).lib)
$(1)_TIMING    := $$($(1)_LIB) $$($(1)_SPEF)
$(1)_MODE_SDC  := $$(foreach mode,$(HANDOFF_MODES),$$($(1)_NAME)_$$(mode).sdc)
$(1)_VIEWS     := $$($(1)_NAME).gds $$($(1)_NAME).v $$($(1)_NAME).odb $$($(1)_NAME).def \
                  $$($(1)_NAME).lef $$($(1)_MODE_SDC) $$($(1)_TIMING)
$(1)_SESSION   := DESIGN=$($(1)_CELL) VIEW_ODB=$$($(1)_LAYOUT).odb HANDOFF_DIR=$$($(1)_OUT)
$(1)_COMPARE   := $(if $(2),$(2)/$($(1)_CELL).lef $(2)/$($(1)_CELL).def)
$(1)_INPUTS    := $$(call handoff_hash,$$($(1)_LAYOUT).odb flow/config.tcl $(VIEW_SOURCE))

$$($(1)_NAME).gds: $$($(1)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_NAME).v: $$($(1)_NETLIST)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_NAME).odb: $$($(1)_LAYOUT).odb
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_NAME).def: $$($(1)_LAYOUT).def
	@mkdir -p $$(@D)
	cp $$< $$@

# One session for each corner, with only that corner's libraries loaded.
# It writes the SPEF, the target, and then the Liberty file. The rules
# name their targets, since make remade pattern targets here in every
# later make.
$$($(1)_SPEF): $$($(1)_NAME)_%.spef: \
  $$($(1)_INPUTS) $$(call handoff_hash,flow/12_views.tcl constraints/views.sdc constraints/$$($(1)_SDC)func.sdc $(SDC_COMMON))
	@mkdir -p $$(@D)
	set -o pipefail; $$($(1)_SESSION) VIEW_DEF=$$($(1)_LAYOUT).def VIEW_CORNER=$$* \
	  VIEW_SDC=constraints/$$($(1)_SDC)func.sdc $$(PNR_RUN) flow/12_views.tcl 2>&1 | tee $$($(1)_OUT)/views_$$*.log

$$($(1)_LIB): $$($(1)_NAME)_%.lib: $$($(1)_NAME)_%.spef ;

$$($(1)_NAME).lef: $$($(1)_INPUTS) $$(call handoff_hash,flow/12_abstract.tcl)
	@mkdir -p $$(@D)
	set -o pipefail; $$($(1)_SESSION) $$(PNR_RUN) flow/12_abstract.tcl 2>&1 | tee $$($(1)_OUT)/abstract.log

# One session for each mode, on the slow corner's wires, in the open timer
# that the read-back uses too.
$$($(1)_MODE_SDC): $$($(1)_NAME)_%.sdc: $$($(1)_INPUTS) $$($(1)_NAME)_ss_100C_1v60.spef \
  $$(call handoff_hash,flow/12_constraints.tcl constraints/$$($(1)_SDC)%.sdc $(SDC_COMMON))
	@mkdir -p $$(@D)
	set -o pipefail; $$($(1)_SESSION) VIEW_DEF=$$($(1)_LAYOUT).def HANDOFF_MODE=$$* \
	  HANDOFF_MODE_SDC=constraints/$$($(1)_SDC)$$*.sdc $$(TIMER_RUN) flow/12_constraints.tcl 2>&1 | \
	  tee $$($(1)_OUT)/constraints_$$*.log

# The view sessions run one at a time, so that make -j stays within the
# thread budget.
.NOTPARALLEL: $$($(1)_OUT)/check_views.log

# The log is kept under its run name when a check fails.
$$($(1)_OUT)/check_views.log: $$($(1)_VIEWS) $$($(1)_COMPARE) scripts/check_views.tcl
	@echo "check_views: level $(1), design $($(1)_CELL)"
	set -o pipefail; $$(call view_check,$$($(1)_OUT),$(1)) 2>&1 | tee $$@.run
	mv $$@.run $$@

$$($(1)_OUT)/check_sdc.log: $$($(1)_VIEWS) scripts/check_handoff_sdc.tcl
	$$(call sdc_readback,$(1))

$$($(1)_OUT)/results.rst $$($(1)_OUT)/report.json &: build/signoff/$(1)/report.json scripts/handoff_results.py \
  $$($(1)_LAYOUT).def $$($(1)_GDS) $$(call slew_logs,$(1)) $$($(1)_SPARES)
	@mkdir -p $$(@D)
	python3 scripts/handoff_results.py --run build/signoff/$(1) --level $(1) --out $$($(1)_OUT) \
	  --layout $$($(1)_LAYOUT).def --layout $$($(1)_GDS) --slew-dir $(SLEW_DIR) --spares $$($(1)_SPARES)

# The manifest is written afresh on every run, since the commit and the
# state of the tree can change without any file of the folder changing.
$$($(1)_OUT)/MANIFEST.txt: $$($(1)_OUT)/check_views.log $$($(1)_OUT)/check_sdc.log $$($(1)_OUT)/results.rst \
  $(3) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --folder $$($(1)_OUT) --run build/signoff/$(1)

check-handoff-fails-$(1): $$($(1)_OUT)/check_views.log
	$$(call bad_views,$(1))
endef

SDC_COMMON := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/dfb.sdc

# The flight folder also holds the ECO script and the equivalence result
# of its netlist against the RTL, and its abstract is compared with the
# engineering revision's.
FLIGHT_OUT    := $(HANDOFF_DIR)/dfb-flight
FLIGHT_EXTRAS := $(FLIGHT_OUT)/eco_flight.tcl $(addprefix $(FLIGHT_OUT)/,$(EQUIV_RESULTS))

$(eval $(call handoff_revision,dfb,,))
$(eval $(call handoff_revision,dfb-flight,$(HANDOFF_DIR)/dfb,$(FLIGHT_EXTRAS)))

# dfb32 has an outline of its own, so no revision is its reference.
$(eval $(call handoff_revision,dfb32,,))

$(FLIGHT_OUT)/eco_flight.tcl: flow/eco_flight.tcl
	@mkdir -p $(@D)
	cp $< $@

# The netlist copy of the equivalence job is remade for every netlist that
# it is given, so this result is of the flight netlist. The netlist is
# already current here, so the inner make is told to leave it as it is.
$(addprefix $(FLIGHT_OUT)/,$(EQUIV_RESULTS)) &: $(dfb-flight_NETLIST)
	@mkdir -p $(@D)
	$(MAKE) -o $(dfb-flight_NETLIST) equiv EQUIV_NETLIST=$(dfb-flight_NETLIST)
	cp $(addprefix $(EQUIV_DIR)/,$(EQUIV_RESULTS)) $(FLIGHT_OUT)/

# ============================================================================
# Hand-off of the 90 MHz grade
# ============================================================================

# The grade is the dfb layout timed at 11.111 ns. Its folder holds its own
# mode constraints, timing views and results. Its manifest names the GDS,
# LEF, DEF, database, netlist and SPEF of dfb, which the grade shares.
GRADE_OUT          := $(HANDOFF_DIR)/dfb-90
GRADE_SDC_func     := constraints/grade90_func.sdc
GRADE_SDC_shift    := constraints/shift.sdc
GRADE_SDC_capture  := constraints/capture.sdc
GRADE_SDC          := $(foreach mode,$(HANDOFF_MODES),$(GRADE_SDC_$(mode))) constraints/dfb.sdc
GRADE_LIB          := $(foreach corner,$(VIEW_CORNERS),$(GRADE_OUT)/dfb_$(corner).lib)
GRADE_MODE_SDC     := $(foreach mode,$(HANDOFF_MODES),$(GRADE_OUT)/dfb_$(mode).sdc)
GRADE_VIEWS        := $(GRADE_LIB) $(GRADE_MODE_SDC)
dfb-90_DESIGN      := signoff/dfb_90.design.json
dfb-90_CELL        := dfb
dfb-90_SHARED      := $(dfb_OUT)
dfb-90_REFERENCE   :=
dfb-90_SHARED_VIEWS := $(addprefix $(dfb_OUT)/,dfb.gds dfb.lef dfb.def dfb.odb dfb.v) $(dfb_SPEF)

# The view and constraint scripts write the SPEF and the SDC into the
# folder that they are given, so the grade's sessions run in a folder of
# their own and only the views are copied out.
GRADE_WORK         := $(HANDOFF_DIR)/work/dfb-90
GRADE_WORK_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(GRADE_WORK)/dfb_$(corner).spef)
GRADE_WORK_LIB     := $(GRADE_WORK_SPEF:.spef=.lib)
GRADE_SESSION      := DESIGN=$(dfb-90_CELL) VIEW_ODB=$(dfb_LAYOUT).odb HANDOFF_DIR=$(GRADE_WORK)

# One session for each corner, with the grade's mission constraints. The
# SPEF that it extracts must equal the one that dfb hands off, because the
# view is timed on it and the manifest names dfb's.
$(GRADE_WORK_SPEF): $(GRADE_WORK)/dfb_%.spef: $(dfb_OUT)/dfb_%.spef \
  $(dfb_INPUTS) $(call handoff_hash,flow/12_views.tcl constraints/views.sdc $(GRADE_SDC_func) constraints/dfb.sdc)
	@mkdir -p $(@D) $(GRADE_OUT)
	set -o pipefail; $(GRADE_SESSION) VIEW_DEF=$(dfb_LAYOUT).def VIEW_CORNER=$* VIEW_SDC=$(GRADE_SDC_func) \
	  $(PNR_RUN) flow/12_views.tcl 2>&1 | tee $(GRADE_OUT)/views_$*.log
	cmp $@ $(dfb_OUT)/dfb_$*.spef

$(GRADE_WORK_LIB): $(GRADE_WORK)/dfb_%.lib: $(GRADE_WORK)/dfb_%.spef ;

$(GRADE_LIB): $(GRADE_OUT)/dfb_%.lib: $(GRADE_WORK)/dfb_%.lib
	cp $< $@

# One session for each mode, on the slow corner's wires.
$(GRADE_MODE_SDC): $(GRADE_OUT)/dfb_%.sdc: $(GRADE_WORK)/dfb_ss_100C_1v60.spef \
  $(dfb_INPUTS) $(call handoff_hash,flow/12_constraints.tcl $(GRADE_SDC))
	@mkdir -p $(@D)
	set -o pipefail; $(GRADE_SESSION) VIEW_DEF=$(dfb_LAYOUT).def HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(GRADE_SDC_$*) \
	  $(TIMER_RUN) flow/12_constraints.tcl 2>&1 | tee $(GRADE_OUT)/constraints_$*.log
	cp $(GRADE_WORK)/dfb_$*.sdc $@

.NOTPARALLEL: $(GRADE_OUT)/check_views.log

$(GRADE_OUT)/check_views.log: $(GRADE_VIEWS) $(dfb-90_SHARED_VIEWS) scripts/check_views.tcl
	set -o pipefail; $(call view_check,$(GRADE_OUT),dfb-90) 2>&1 | tee $@.run
	mv $@.run $@

$(GRADE_OUT)/check_sdc.log: $(GRADE_VIEWS) $(dfb-90_SHARED_VIEWS) scripts/check_handoff_sdc.tcl
	$(call sdc_readback,dfb-90)

# The run must be of the grade, on the DEF and GDS of dfb.
$(GRADE_OUT)/results.rst $(GRADE_OUT)/report.json &: build/signoff/dfb-90/report.json scripts/handoff_results.py \
  $(dfb_LAYOUT).def $(dfb_GDS) $(call slew_logs,dfb-90) $(dfb_SPARES)
	@mkdir -p $(@D)
	python3 scripts/handoff_results.py --run build/signoff/dfb-90 --level dfb-90 --out $(GRADE_OUT) \
	  --layout $(dfb_LAYOUT).def --layout $(dfb_GDS) --slew-dir $(SLEW_DIR) --spares $(dfb_SPARES)

$(GRADE_OUT)/MANIFEST.txt: $(GRADE_OUT)/check_views.log $(GRADE_OUT)/check_sdc.log $(GRADE_OUT)/results.rst \
  $(dfb-90_SHARED_VIEWS) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --folder $(GRADE_OUT) --run build/signoff/dfb-90 \
	  $(addprefix --shared ,$(dfb-90_SHARED_VIEWS))

check-handoff-fails-dfb-90: $(GRADE_OUT)/check_views.log
	$(call bad_views,dfb-90)

check-handoff-fails: $(foreach level,$(REVISIONS) dfb-90,check-handoff-fails-$(level))

clean-handoff:
	rm -rf $(HANDOFF_DIR)

.PHONY: handoff check-handoff-fails $(foreach level,$(REVISIONS) dfb-90,check-handoff-fails-$(level)) clean-handoff

# ============================================================================
# Sign-off
# ============================================================================

# Revision B0 first: its whole sign-off and the project's own checks on
# its netlist and layout, the 90 MHz grade on the same layout, then the
# flight revision by ECO on B0, its sign-off and its checks, then the
# derivative dfb32 from its RTL to GDS, its sign-off and its checks. The
# hand-off of every level comes last, because it takes its results from
# their sign-off runs.
#
# SIGNOFF_FLAGS=--release applies the release bars in the same runs.
SIGNOFF_FLAGS ?=

signoff: $(DFB_GDS) $(DFB_LAYOUT).def $(DFB_LAYOUT).odb $(DFB_NETLIST) $(SYNTH_DIR)/dfb.v build/flow/dfb.png
	signoff run signoff/dfb.toml $(SIGNOFF_FLAGS) --out build/signoff/dfb
	$(MAKE) check-floorplan
	$(MAKE) $(SPARE_DIR)/spares.rpt spare-image
	$(MAKE) equiv EQUIV_NETLIST=$(DFB_NETLIST)
	$(MAKE) scan-sim SCAN_NETLIST=$(DFB_NETLIST)
	$(MAKE) xcheck XSIM_NETLIST=$(DFB_NETLIST)
	$(MAKE) clock-report
	$(MAKE) port-report PORT_DIR=build/ports/dfb
	$(MAKE) check-sram-slew
	signoff run signoff/dfb_90.toml $(SIGNOFF_FLAGS) --out build/signoff/dfb-90
	$(MAKE) check-sram-slew-90
	$(MAKE) port-report PORT_DIR=build/ports/dfb-90 PORT_PARASITICS=build/signoff/dfb-90/parasitics \
	  PORT_SDC=constraints/grade90_func.sdc
	$(MAKE) eco
	signoff run signoff/dfb_flight.toml $(SIGNOFF_FLAGS) --out build/signoff/dfb-flight
	$(MAKE) check-hold-share
	$(MAKE) $(SPARE_DIR)/flight/spares.rpt
	$(MAKE) check-sram-slew-flight
	$(MAKE) port-report PORT_DIR=build/ports/dfb-flight PORT_LAYOUT=$(ECO_DIR)/flight.def \
	  PORT_PARASITICS=build/signoff/dfb-flight/parasitics PORT_SDC=constraints/flight_func.sdc
	$(MAKE) LEVEL=dfb32 gds image
	signoff run signoff/dfb32.toml $(SIGNOFF_FLAGS) --out build/signoff/dfb32
	$(MAKE) LEVEL=dfb32 check-floorplan
	$(MAKE) LEVEL=dfb32 equiv
	$(MAKE) LEVEL=dfb32 equiv EQUIV_NETLIST=build/dfb32/flow/final.v
	$(MAKE) LEVEL=dfb32 scan-sim SCAN_NETLIST=build/dfb32/flow/final.v
	$(MAKE) LEVEL=dfb32 xcheck XSIM_NETLIST=build/dfb32/flow/final.v
	$(MAKE) LEVEL=dfb32 spare-report spare-image
	$(MAKE) LEVEL=dfb32 clock-report
	$(MAKE) LEVEL=dfb32 port-report
	$(MAKE) LEVEL=dfb32 check-sram-slew
	$(MAKE) handoff

# README picture, reduced from the layout picture of revision B0
doc/layout.png: build/flow/dfb.png
	convert $< -resize 640x -colors 64 $@

# picture of the derivative for its run record and integration notes
doc/dfb32_layout.png: build/dfb32/flow/dfb32.png
	convert $< -resize 640x -colors 64 $@

.PHONY: signoff

# ============================================================================
# Clock report
# ============================================================================
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_OUT     := $(HANDOFF_DIR)/$(LEVEL)
CLOCK_USED    := $($(LEVEL)_USED)
CLOCK_BAD     := $(FLOW_DIR)/clocks_bad

# insertion delay, skew and worst clock-pin slew of both trees at each
# corner, one session each, on the level's hand-off database and view
# parasitics, the spares of its metal-only change counted as registers
clock-report: $(CLOCK_OUT)/$(DESIGN).odb $(CLOCK_USED) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(DESIGN)_$(corner).spef)
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner HANDOFF_DIR=$(CLOCK_OUT) SPARES_USED=$(CLOCK_USED) \
	    $(PNR_RUN) scripts/report_clocks.tcl || exit 1; \
	done

# The report must stop on a corner that has no parasitics, on a copy of
# the level's layout with the clock pin of the free spare flop
# spare_c00_dff_0 moved from its tie net onto the first register clock net
# in the DEF.
clock-report-fails:
	@echo "clock-report-fails: level $(LEVEL)"
	@mkdir -p $(CLOCK_BAD)
	! CLOCK_CORNER=ss_000C_0v00 HANDOFF_DIR=$(CLOCK_OUT) CLOCK_REPORT=$(CLOCK_BAD)/clocks_ss_000C_0v00.rpt \
	  $(PNR_RUN) scripts/report_clocks.tcl
	awk '/^NETS /{ nets = 1 } /^END NETS/{ nets = 0 } \
	  nets && !moved && index($$0, "( spare_c00_dff_0 CLK )") { sub(/\( spare_c00_dff_0 CLK \) ?/, ""); moved = 1 } \
	  nets && !joined && match($$0, /\( [^ ]+ CLK \)/) && substr($$0, RSTART + 2, 6) != "spare_" { \
	    $$0 = substr($$0, 1, RSTART + RLENGTH - 1) " ( spare_c00_dff_0 CLK )" substr($$0, RSTART + RLENGTH); joined = 1 } \
	  { print } END { if (!moved || !joined) exit 1 }' $($(LEVEL)_LAYOUT).def > $(CLOCK_BAD)/spare_clock.def
	! CLOCK_CORNER=ss_100C_1v60 HANDOFF_DIR=$(CLOCK_OUT) CLOCK_DEF=$(CLOCK_BAD)/spare_clock.def \
	  CLOCK_REPORT=$(CLOCK_BAD)/clocks_spare_clock.rpt SPARES_USED=$(CLOCK_USED) $(PNR_RUN) scripts/report_clocks.tcl \
	  > $(CLOCK_BAD)/spare_clock.log 2>&1
	grep 'reaches free spare pin spare_c00_dff_0/CLK' $(CLOCK_BAD)/spare_clock.log

.PHONY: clock-report clock-report-fails

# ============================================================================
# Port report
# ============================================================================
PORT_CORNERS    := ss_100C_1v60 ff_n40C_1v95
PORT_LAYOUT     ?= $($(LEVEL)_LAYOUT).def
PORT_PARASITICS ?= build/signoff/$(LEVEL)/parasitics
PORT_SDC        ?= constraints/func.sdc
ifeq ($(LEVEL),dfb)
PORT_DIR        ?= build/ports
else
PORT_DIR        ?= build/ports/$(LEVEL)
endif

# The report runs on OpenROAD's timer, which sign-off uses, because the
# router's own gave the output ports up to 0.37 ns less setup slack than
# sign-off on the same parasitics.
PORT_RUN        = taskset -c $(CPUS) openroad -no_init -no_splash -threads $(THREADS) -exit

# slack, slew and register distance of every port group, one session per
# corner: setup and slew are read at the slow corner, hold at the fast one
port-report: $(PORT_LAYOUT)
	@echo "port-report: level $(LEVEL), layout $(PORT_LAYOUT)"
	@mkdir -p $(PORT_DIR)
	for corner in $(PORT_CORNERS); do \
	  PORT_CORNER=$$corner PORT_LAYOUT=$(PORT_LAYOUT) PORT_SPEF=$(PORT_PARASITICS)/$$corner.spef \
	    PORT_SDC=$(PORT_SDC) PORT_REPORT=$(PORT_DIR)/ports_$$corner.rpt \
	    $(PORT_RUN) scripts/report_ports.tcl || exit 1; \
	done

# The report must stop on a corner that has a cell library but no
# parasitics, and on a copy of the slow corner's parasitics without the net
# of input port smp_i[0].
port-report-fails:
	@echo "port-report-fails: level $(LEVEL), layout $(PORT_LAYOUT)"
	@mkdir -p $(PORT_DIR)
	! PORT_CORNER=ff_100C_1v95 PORT_LAYOUT=$(PORT_LAYOUT) PORT_SPEF=$(PORT_PARASITICS)/ff_100C_1v95.spef \
	  PORT_SDC=$(PORT_SDC) PORT_REPORT=$(PORT_DIR)/ports_ff_100C_1v95.rpt \
	  $(PORT_RUN) scripts/report_ports.tcl > $(PORT_DIR)/no_parasitics.log 2>&1
	grep 'report_ports: no parasitics for corner ff_100C_1v95' $(PORT_DIR)/no_parasitics.log
	python3 scripts/bad_spef.py drop $(PORT_PARASITICS)/ss_100C_1v60.spef $(PORT_DIR)/no_smp_i0.spef --net 'smp_i[0]'
	! PORT_CORNER=ss_100C_1v60 PORT_LAYOUT=$(PORT_LAYOUT) PORT_SPEF=$(PORT_DIR)/no_smp_i0.spef \
	  PORT_SDC=$(PORT_SDC) PORT_REPORT=$(PORT_DIR)/ports_no_smp_i0.rpt \
	  $(PORT_RUN) scripts/report_ports.tcl > $(PORT_DIR)/no_smp_i0.log 2>&1
	grep 'report_ports: smp_i\[0\] has no parasitics' $(PORT_DIR)/no_smp_i0.log
	rm -f $(PORT_DIR)/no_smp_i0.spef

.PHONY: port-report port-report-fails

# ============================================================================
# Flight revision by ECO
# ============================================================================
ECO_SDC        := constraints/flight_flow.sdc constraints/flow.sdc constraints/dfb.sdc
ECO_OUT        := $(ECO_DIR)/flight.odb $(ECO_DIR)/flight.def $(ECO_DIR)/flight.v

eco_hash = $(addprefix $(ECO_DIR)/hash/,$(addsuffix .sha256,$(1)))

$(ECO_DIR)/hash/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The ECO starts from the signed-off database of revision B0 as it stands
# and never remakes it, so make finish comes first. Its content is
# hashed here without a prerequisite on the stages that make it.
ECO_BASE_HASH  := $(ECO_DIR)/hash/base.sha256

$(ECO_BASE_HASH): FORCE
	@mkdir -p $(@D)
	@sha256sum $(DFB_LAYOUT).odb $(DFB_LAYOUT).def $(VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

eco: $(ECO_OUT) $(ECO_DIR)/flight.gds $(ECO_DIR)/base.def

# The base DEF is kept beside the ECO as the start of its frozen check.
$(ECO_DIR)/base.def: $(ECO_BASE_HASH)
	cp $(DFB_LAYOUT).def $@

# base wires as sign-off extracts them, slow with max and fast with min RC,
# one session each
$(ECO_DIR)/base_ss.spef: private EXTRACT_RC := max
$(ECO_DIR)/base_ff.spef: private EXTRACT_RC := min
# A static pattern, since make chains no two pattern rules once no file may
# be intermediate.
$(ECO_DIR)/base_ss.spef $(ECO_DIR)/base_ff.spef: $(ECO_DIR)/base_%.spef: \
  $(ECO_BASE_HASH) $(call eco_hash,flow/extract.tcl flow/config.tcl)
	@mkdir -p $(ECO_DIR)/logs
	set -o pipefail; EXTRACT_DEF=$(DFB_LAYOUT).def EXTRACT_RC=$(EXTRACT_RC) EXTRACT_SPEF=$@ \
	  taskset -c $(CPUS) openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl 2>&1 | tee $(ECO_DIR)/logs/base_$*.log

$(ECO_OUT) &: $(ECO_BASE_HASH) $(call eco_hash,flow/eco_flight.tcl $(FLOW_COMMON) $(ECO_SDC) \
  $(ECO_DIR)/base_ss.spef $(ECO_DIR)/base_ff.spef)
	@mkdir -p $(ECO_DIR)/logs
	set -o pipefail; ECO_BASE_ODB=$(DFB_LAYOUT).odb THREADS=$(THREADS) $(PNR_RUN) flow/eco_flight.tcl 2>&1 | \
	  tee $(ECO_DIR)/logs/eco_flight.log

$(ECO_DIR)/sky130hd.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/flight.gds: $(ECO_BASE_HASH) $(call eco_hash,$(ECO_DIR)/flight.def scripts/def_to_gds.py) \
  $(ECO_DIR)/sky130hd.lyt
	@mkdir -p $(ECO_DIR)/logs
	set -o pipefail; klayout -zz -r scripts/def_to_gds.py -rd source=$(ECO_DIR)/flight.def \
	  -rd lyt=$(ECO_DIR)/sky130hd.lyt -rd views=$(VIEW_DIR) -rd out=$@ 2>&1 | tee $(ECO_DIR)/logs/gds.log

clean-eco:
	rm -rf $(ECO_DIR)

.PHONY: eco clean-eco

# ============================================================================
# Hold buffer share
# ============================================================================
HOLD_SHARE_RUN = python3 scripts/check_hold_share.py --synth $(SYNTH_DIR)/dfb.v \
                   --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                   $(foreach lef,$(filter %.lef,$(VIEWS)),--lef $(lef))

# hold buffers of both revisions against their cell area
check-hold-share: $(ECO_DIR)/flight.def
	$(HOLD_SHARE_RUN) --def $(DFB_LAYOUT).def
	$(HOLD_SHARE_RUN) --def $(ECO_DIR)/flight.def

# The check must fail on the flight layout against a bound of 0.1%.
check-hold-share-fails: $(ECO_DIR)/flight.def
	$(HOLD_SHARE_RUN) --def $(ECO_DIR)/flight.def --max-pct 0.1 > $(ECO_DIR)/hold_share_bad.log; test $$? -eq 1
	grep '^FAIL .* hold cells' $(ECO_DIR)/hold_share_bad.log

.PHONY: check-hold-share check-hold-share-fails

# ============================================================================
# SRAM input slew
# ============================================================================

# Each corner's wires with its own rules: slow with max, typical with
# nominal and fast with min RC, one session each.
SLEW_RC    := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
SLEW_MODES := func shift capture

# The level's layout: revision B0 for dfb, the final layout for dfb32
SLEW_LAYOUT := $($(LEVEL)_LAYOUT)

$(foreach rc,max nom min,$(SLEW_DIR)/$(LEVEL)_$(rc).spef): $(SLEW_DIR)/$(LEVEL)_%.spef: $(call hash,$(SLEW_LAYOUT).def flow/extract.tcl flow/config.tcl $(VIEW_SOURCE)) | $(VIEWS)
	@mkdir -p $(@D)
	set -o pipefail; EXTRACT_DEF=$(SLEW_LAYOUT).def EXTRACT_RC=$* EXTRACT_SPEF=$@ \
	  taskset -c $(CPUS) openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(SLEW_DIR)/$(LEVEL)_$*.log 2>&1

$(foreach rc,max nom min,$(SLEW_DIR)/dfb-flight_$(rc).spef): $(SLEW_DIR)/dfb-flight_%.spef: $(call eco_hash,$(ECO_DIR)/flight.def flow/extract.tcl flow/config.tcl)
	@mkdir -p $(@D)
	set -o pipefail; EXTRACT_DEF=$(ECO_DIR)/flight.def EXTRACT_RC=$* EXTRACT_SPEF=$@ \
	  taskset -c $(CPUS) openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(SLEW_DIR)/dfb-flight_$*.log 2>&1

# LEVEL LAYOUT DEF MODE:SDC..: every corner and mode on the layout's wires,
# each log kept. A miss in any of them, or a log without the largest
# transition, fails the target.
slew_check = echo "check-sram-slew: level $(1), layout $(3)"; failed=0; \
  for pair in $(SLEW_RC); do corner=$${pair%:*}; rc=$${pair\#*:}; \
    for constraint in $(4); do mode=$${constraint%%:*}; sdc=$${constraint\#*:}; \
      log=$(SLEW_DIR)/$(1)_$${corner}_$$mode.log; \
      CHECK_DEF=$(3) CHECK_SPEF=$(SLEW_DIR)/$(2)_$$rc.spef CHECK_SDC=$$sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
        taskset -c $(CPUS) openroad -no_init -no_splash -threads 1 -exit scripts/check_sram_slew.tcl > $$log 2>&1 || failed=1; \
      grep -h '^sram slew\|^largest slew\|^FAIL' $$log || failed=1; \
      grep -q '^largest slew' $$log || failed=1; \
    done; \
  done; \
  test $$failed -eq 0

check-sram-slew: $(foreach rc,max nom min,$(SLEW_DIR)/$(LEVEL)_$(rc).spef)
	@$(call slew_check,$(LEVEL),$(LEVEL),$(SLEW_LAYOUT).def,$(foreach mode,$(SLEW_MODES),$(mode):constraints/$(mode).sdc))

check-sram-slew-flight: $(foreach rc,max nom min,$(SLEW_DIR)/dfb-flight_$(rc).spef)
	@$(call slew_check,dfb-flight,dfb-flight,$(ECO_DIR)/flight.def,$(foreach mode,$(SLEW_MODES),$(mode):constraints/flight_$(mode).sdc))

# The 90 MHz grade on the wires of the dfb layout, with its own constraints
check-sram-slew-90: $(foreach rc,max nom min,$(SLEW_DIR)/dfb_$(rc).spef)
	@$(call slew_check,dfb-90,dfb,$(DFB_LAYOUT).def,$(foreach mode,$(SLEW_MODES),$(mode):$(GRADE_SDC_$(mode))))

# The check must fail on a copy of the level's slow wires in which the net
# into u_hist0's csb1 carries a hundred times its capacitance.
check-sram-slew-fails: $(SLEW_DIR)/$(LEVEL)_max.spef
	@echo "check-sram-slew-fails: level $(LEVEL), layout $(SLEW_LAYOUT).def"
	@mkdir -p $(SLEW_DIR)/bad
	python3 scripts/bad_spef.py load $(SLEW_DIR)/$(LEVEL)_max.spef $(SLEW_DIR)/bad/$(LEVEL)_max.spef \
	  --pin u_hist0.u_macro/csb1 --factor 100
	! CHECK_DEF=$(SLEW_LAYOUT).def CHECK_SPEF=$(SLEW_DIR)/bad/$(LEVEL)_max.spef CHECK_SDC=constraints/func.sdc \
	  CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 taskset -c $(CPUS) openroad -no_init -no_splash -threads 1 -exit \
	  scripts/check_sram_slew.tcl > $(SLEW_DIR)/bad/$(LEVEL)_loaded.log 2>&1
	grep '^sram slew\|^FAIL' $(SLEW_DIR)/bad/$(LEVEL)_loaded.log
	grep -q '^FAIL: .*u_hist0\.u_macro/csb1 [0-9.]* ns over 0.5 ns' $(SLEW_DIR)/bad/$(LEVEL)_loaded.log
	rm -f $(SLEW_DIR)/bad/$(LEVEL)_max.spef

.PHONY: check-sram-slew check-sram-slew-flight check-sram-slew-90 check-sram-slew-fails

# ============================================================================
# Spare cells
# ============================================================================
SPARE_DEF   ?= $($(LEVEL)_LAYOUT).def
SPARE_GDS   ?= $($(LEVEL)_GDS)
SPARE_LIMIT ?= 200
SPARE_DIR   := build/spares
SPARE_USED  := $($(LEVEL)_USED)
SPARE_OUT   := $(patsubst %/,%,$(dir $($(LEVEL)_SPARES)))

# $(call spare_run,LIST): the report, with the used spares of LIST if one
# is given
spare_run    = python3 scripts/report_spares.py --limit $(SPARE_LIMIT)$(if $(1), --spares-used $(1)) \
                 --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(foreach lef,$(filter %.lef,$(VIEWS)),--lef $(lef))
SPARE_RUN    = $(call spare_run,)

# inventory by kind and cluster, reach from the registers and area share:
# for dfb of the engineering and the flight revision, for dfb32 of its
# final layout. No change has used a spare of these layouts.
ifeq ($(LEVEL),dfb)
spare-report: $(SPARE_DIR)/spares.rpt $(SPARE_DIR)/flight/spares.rpt
else
spare-report: $($(LEVEL)_SPARES)
endif

$(SPARE_DIR)/spares.rpt: $(DFB_LAYOUT).def scripts/report_spares.py | $(VIEWS)
	$(SPARE_RUN) --def $(DFB_LAYOUT).def --out $@

$(SPARE_DIR)/flight/spares.rpt: $(ECO_DIR)/flight.def scripts/report_spares.py | $(VIEWS)
	$(SPARE_RUN) --def $(ECO_DIR)/flight.def --out $@

$(dfb32_SPARES): $(dfb32_LAYOUT).def scripts/report_spares.py | $(VIEWS)
	@echo "spare-report: level dfb32, layout $(dfb32_LAYOUT).def"
	$(call spare_run,$(dfb32_USED)) --def $(dfb32_LAYOUT).def --out $@

# The report must fail on the level's layout with the output of one spare
# inverter joined to its cluster's tie net, and with every spare inverter
# moved onto the origin of the first row, which leaves registers beyond
# the reach limit.
spare-report-fails: $(SPARE_DEF) | $(VIEWS)
	@echo "spare-report-fails: level $(LEVEL), layout $(SPARE_DEF)"
	@mkdir -p $(SPARE_OUT)
	sed 's/^\( *- spare_c00_lo_0 \)/\1( spare_c00_inv_0 Y ) /' $(SPARE_DEF) > $(SPARE_OUT)/output_joined.def
	! $(call spare_run,$(SPARE_USED)) --def $(SPARE_OUT)/output_joined.def --out $(SPARE_OUT)/output_joined.rpt \
	  > $(SPARE_OUT)/output_joined.log
	grep '^FAIL output spare_c00_inv_0/Y is connected to net spare_c00_lo_0$$' $(SPARE_OUT)/output_joined.log
	origin=$$(awk '/^ROW /{ print $$4, $$5; exit }' $(SPARE_DEF)); test -n "$$origin" && \
	  sed -E "/^ *- spare_c[0-9]+_inv_[0-9]+ /s/PLACED \( -?[0-9]+ -?[0-9]+ \)/PLACED ( $$origin )/" $(SPARE_DEF) \
	  > $(SPARE_OUT)/inverters_moved.def
	! $(call spare_run,$(SPARE_USED)) --def $(SPARE_OUT)/inverters_moved.def --out $(SPARE_OUT)/inverters_moved.rpt \
	  > $(SPARE_OUT)/inverters_moved.log
	grep '^FAIL [0-9]* registers lie more than $(SPARE_LIMIT) um from a spare inv,' $(SPARE_OUT)/inverters_moved.log

# The report must fail where the list and the layout disagree, on the
# layout with one spare listed that it leaves tied.
spare-report-list-fails: $(SPARE_DEF) $(SPARE_USED) | $(VIEWS)
	@echo "spare-report-list-fails: level $(LEVEL), layout $(SPARE_DEF)"
	@mkdir -p $(SPARE_OUT)
	($(if $(SPARE_USED),cat $(SPARE_USED);) echo 'spare_c00_inv_0  listed but left tied') > $(SPARE_OUT)/extra.used
	! $(call spare_run,$(SPARE_OUT)/extra.used) --def $(SPARE_DEF) --out $(SPARE_OUT)/extra.rpt > $(SPARE_OUT)/extra.log
	grep '^FAIL used spare spare_c00_inv_0 is still tied, every input on a tie net$$' $(SPARE_OUT)/extra.log

# layout picture of the level with every spare and cluster marked
spare-image: $(SPARE_OUT)/spares.png

$(SPARE_OUT)/spares.png: $(SPARE_DEF) $(SPARE_GDS) $(SPARE_USED) scripts/spare_image.py
	@mkdir -p $(@D)
	SPARES_USED=$(SPARE_USED) taskset -c $(CPUS) klayout -zz -r scripts/spare_image.py -rd gds=$(SPARE_GDS) -rd source=$(SPARE_DEF) -rd out=$@

# picture for the integration notes, reduced
doc/spares.png: $(SPARE_DIR)/spares.png
	convert $< -resize 800x -colors 64 $@

.PHONY: spare-report spare-report-fails spare-report-list-fails spare-image

# ============================================================================
# Mutants of STATUS.saturated
# ============================================================================
# Every mutation of the list is applied to a copy of the RTL and must fail
# the testbench's saturate run, which must pass on the unmutated copy.
MUTANTS_SATURATED_DIR ?= build/mutants_saturated

mutants-saturated:
	taskset -c $(CPUS) python3 scripts/mutants_saturated.py --list tests/cases/mutants_saturated.txt \
	  --out $(MUTANTS_SATURATED_DIR)

.PHONY: mutants-saturated

# ============================================================================
# Documents
# ============================================================================
DOCS_DIR ?= build/docs

# every tracked document rendered, with its numbered sections in order
check-docs:
	python3 scripts/check_docs.py

# The check must fail on a copy of the integration notes that runs the last
# paragraph of section 6 onto the title of section 7, and on a copy with
# sections 4 and 5 swapped.
check-docs-fails:
	@mkdir -p $(DOCS_DIR)
	awk '{ if (NR > 1 && !(held == "" && $$0 == "7 Levels")) print held; held = $$0 } END { print held }' \
	  doc/integration.rst > $(DOCS_DIR)/integration_joined.rst
	! cmp -s doc/integration.rst $(DOCS_DIR)/integration_joined.rst
	! python3 scripts/check_docs.py $(DOCS_DIR)/integration_joined.rst > $(DOCS_DIR)/integration_joined.log
	grep "^FAIL $(DOCS_DIR)/integration_joined.rst:[0-9]*: section '8 Spare Cells' follows '6 Test'$$" \
	  $(DOCS_DIR)/integration_joined.log
	awk -v first='4 Clocks and Resets' -v second='5 Port Timing' -v after='6 Test' \
	  '{ line[NR] = $$0 } $$0 == first { a = NR } $$0 == second { b = NR } $$0 == after { c = NR } \
	   END { if (!(a && b && c)) exit 1; \
	         for (i = 1; i < a; i++) print line[i]; for (i = b; i < c; i++) print line[i]; \
	         for (i = a; i < b; i++) print line[i]; for (i = c; i <= NR; i++) print line[i] }' \
	  doc/integration.rst > $(DOCS_DIR)/integration_swapped.rst
	! python3 scripts/check_docs.py $(DOCS_DIR)/integration_swapped.rst > $(DOCS_DIR)/integration_swapped.log
	grep "^FAIL $(DOCS_DIR)/integration_swapped.rst:[0-9]*: section '5 Port Timing' follows '3 Supply'$$" \
	  $(DOCS_DIR)/integration_swapped.log

.PHONY: check-docs check-docs-fails
