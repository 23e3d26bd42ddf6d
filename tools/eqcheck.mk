# ============================================================================
# eqcheck.mk : equivalence of the placed netlist with the RTL
# ============================================================================

EQUIV_DIR     := $(LEVEL_DIR)/eqcheck
EQUIV_NETLIST ?= $(FLOW_DIR)/7_detail.v
EQUIV_CPUS    ?= 8-11
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 480
CELL_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS     := $(filter %.lib,$(VIEWS))

# files of the last equiv job, kept with a revision's hand-off
EQUIV_RESULTS := equiv.out equiv.log equiv.json

# eqcheck refuses a path through a symbolic link, and build/ is one, so the
# job runs in the real folder and names its libraries by real paths.
EQUIV_REAL     = $(realpath $(EQUIV_DIR))
EQUIV_LIBERTY  = $(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(CELL_LIB) $(SRAM_LIBS)),'$(lib)'))
comma         := ,
space         := $(subst ,, )

# $(call equiv_run,NAME,NETLIST): job NAME on in/NETLIST, exit status of eqcheck
equiv_run = sed -e "s|NETLIST|$(2)|" -e "s|LIBERTY|$(EQUIV_LIBERTY)|" -e "s|NAME|$(1)|g" \
              -e "s|THREADS|$(EQUIV_THREADS)|" -e "s|TOP|$(DESIGN)|g" -e "s|WALL|$(EQUIV_WALL_S)|" \
              tools/eqcheck.yaml > $(EQUIV_DIR)/$(1).yaml && \
            cd $(EQUIV_REAL) && /usr/bin/time -f "$(1): %e s wall, %M kB" \
              taskset -c $(EQUIV_CPUS) eqcheck --config $(1).yaml

# ============================================================================
# Reference and netlist copy
# ============================================================================

# The placed netlist is written with the last placement database.
$(FLOW_DIR)/7_detail.v: $(FLOW_DIR)/7_detail.odb ;

# The RTL ties scan_out low and the stitched netlist drives it from the
# chains, so the port is taken off both sides. Scan is held off by the job.
$(EQUIV_DIR)/in/ref.v: $(RTL) $(VIEWS) tools/eqcheck.mk
	@mkdir -p $(@D)
	taskset -c $(EQUIV_CPUS) gatesyn ref --top $(DESIGN) --threads $(EQUIV_THREADS) \
	  --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL)

# The copy is made again on every run, because a netlist of an older date
# than the last copy (the flight netlist after the final one) would
# otherwise leave the job on the netlist before.
$(EQUIV_DIR)/in/net.v: $(EQUIV_NETLIST) tools/eqcheck.mk FORCE
	@mkdir -p $(@D)
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
	  $(EQUIV_NETLIST) > $@
	@if grep -q 'output .*scan_out' $@; then echo "equiv: scan_out is still an output of $@"; exit 1; fi

# ============================================================================
# Checks
# ============================================================================

equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	set -o pipefail; ( $(call equiv_run,equiv,net.v) ) 2>&1 | tee $(EQUIV_DIR)/equiv.out

# A copy of the netlist with one gate changed (the first nand2 turned into
# a nor2) must end as not equivalent, exit 1. No answer, a refused input or
# a crash fails this target as well.
equiv-fails: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	sed '0,/^ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nor2_1 /' \
	  $(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/in/one_gate.v
	! cmp -s $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/one_gate.v
	status=0; ( $(call equiv_run,one_gate,one_gate.v) ) > $(EQUIV_DIR)/one_gate.out 2>&1 || status=$$?; \
	  grep -E 'Verdict|suspect' $(EQUIV_DIR)/one_gate.out; \
	  if [ $$status -ne 1 ]; then echo "equiv-fails: exit $$status, expected 1"; exit 1; fi; \
	  echo "equiv-fails: the changed netlist was found not equivalent, as expected"

.PHONY: equiv equiv-fails
