# ============================================================================
# poppy.mk : netlist and unit bench simulations with Poppy
# ============================================================================

SIM_CPUS     ?= 8-11
SIM_THREADS  ?= 4
CELL_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS  := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Netlists run from X with the kit's functional cell models and no
# specify blocks. The kit files are read in place, never copied.
SIM_RUN = taskset -c $(SIM_CPUS) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
            -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
            -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

# ============================================================================
# Scan shift
# ============================================================================

SCAN_DIR     := $(LEVEL_DIR)/scansim
SCAN_NETLIST ?= $(FLOW_DIR)/7_detail.v
SCAN_BENCH   := tests/scan/dfb_scan_tb.sv tests/scan/sram_shells.v

# The chains are traced again on every run, since the netlist and the list
# of used spare flops can change without a newer file.
$(SCAN_DIR)/scan_chains.svh: $(SCAN_NETLIST) tests/scan/scan_chains.py $(SCAN_SPARES_USED) FORCE
	@mkdir -p $(@D)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $@ --top $(DESIGN) --stitch-log $(LOG_DIR)/6_stitch.log \
	  $(if $(SCAN_SPARES_USED),--spares-used $(SCAN_SPARES_USED))

# $(call scan_run,NAME,NETLIST,INCLUDE_DIR): shift simulation, log in SCAN_DIR/NAME.log
scan_run = $(SIM_RUN) --top dfb_scan_tb --seed 1 +incdir+$(3) $(SCAN_BENCH) $(2) \
             > $(SCAN_DIR)/$(1).log 2>&1

scan-sim: $(SCAN_DIR)/scan_chains.svh
	@echo "scan-sim: level $(LEVEL), netlist $(SCAN_NETLIST)"
	status=0; /usr/bin/time -f "scan-sim: %e s wall" $(call scan_run,scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)) || status=$$?; \
	  grep -E '^chain|SCAN|ERROR|scan-sim' $(SCAN_DIR)/scan_sim.log | head -40; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan_sim.log

# A netlist copy with one link of chain 3 tied low must stop the chain
# walk, and must fail the simulation against the chains of the intact
# netlist. A copy with two flops of chain 3 swapped must fail it as well,
# through the flop contents, since the flush alone cannot see an order. A
# stitch report that disagrees with the netlist must stop the walk.
scan-sim-fails: $(SCAN_DIR)/scan_chains.svh
	@echo "scan-sim-fails: level $(LEVEL), netlist $(SCAN_NETLIST)"
	@mkdir -p $(SCAN_DIR)/cut $(SCAN_DIR)/swap $(SCAN_DIR)/report
	python3 tests/scan/break_chain.py cut $(SCAN_NETLIST) $(SCAN_DIR)/cut/$(DESIGN).v
	python3 tests/scan/break_chain.py swap $(SCAN_NETLIST) $(SCAN_DIR)/swap/$(DESIGN).v
	! python3 tests/scan/scan_chains.py $(SCAN_DIR)/cut/$(DESIGN).v $(SCAN_DIR)/cut/scan_chains.svh --top $(DESIGN) \
	  > $(SCAN_DIR)/cut_walk.log 2>&1
	grep 'chain 3 is cut' $(SCAN_DIR)/cut_walk.log
	sed 's/^stitch: chain 3, \([0-9]*\) flops/stitch: chain 3, 1\1 flops/' $(LOG_DIR)/6_stitch.log \
	  > $(SCAN_DIR)/report/6_stitch.log
	! python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/report/scan_chains.svh --top $(DESIGN) \
	  --stitch-log $(SCAN_DIR)/report/6_stitch.log $(if $(SCAN_SPARES_USED),--spares-used $(SCAN_SPARES_USED)) \
	  > $(SCAN_DIR)/report_walk.log 2>&1
	grep 'the stitch stage reports' $(SCAN_DIR)/report_walk.log
	! $(call scan_run,cut,$(SCAN_DIR)/cut/$(DESIGN).v,$(SCAN_DIR))
	grep -E 'SCAN FAIL|ERROR' $(SCAN_DIR)/cut.log | head -5
	grep -q '^SCAN FAIL' $(SCAN_DIR)/cut.log
	! $(call scan_run,swap,$(SCAN_DIR)/swap/$(DESIGN).v,$(SCAN_DIR))
	grep -E 'SCAN FAIL|ERROR' $(SCAN_DIR)/swap.log | head -5
	grep -q '^SCAN FAIL' $(SCAN_DIR)/swap.log
	@echo "scan-sim-fails: the cut chain, the swapped flops and the wrong report were all found, as expected"

.PHONY: scan-sim scan-sim-fails

# ============================================================================
# Unknowns after reset
# ============================================================================

XSIM_DIR     := $(LEVEL_DIR)/xsim
XSIM_NETLIST ?= $(FLOW_DIR)/7_detail.v

# The design's name and SRAM pins are read again on every run, like the
# scan chains.
$(XSIM_DIR)/xcheck_design.svh: $(XSIM_NETLIST) tests/xsim/xcheck_design.py FORCE
	@mkdir -p $(@D)
	python3 tests/xsim/xcheck_design.py $(XSIM_NETLIST) $@ --top $(DESIGN)

# $(call xsim_run,NAME,NETLIST): four-state run, log in XSIM_DIR/NAME.log
xsim_run = $(SIM_RUN) --top dfb_xcheck_tb --seed 1 +incdir+$(XSIM_DIR) $(SRAM_MODELS) $(2) \
             tests/xsim/dfb_xcheck_tb.sv > $(XSIM_DIR)/$(1).log 2>&1

xcheck: $(XSIM_DIR)/xcheck_design.svh
	@echo "xcheck: level $(LEVEL), netlist $(XSIM_NETLIST)"
	status=0; /usr/bin/time -f "xcheck: %e s wall" $(call xsim_run,xcheck,$(XSIM_NETLIST)) || status=$$?; \
	  grep -E 'XCHECK|ERROR| is |reads|readout|xcheck' $(XSIM_DIR)/xcheck.log | head -40; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XSIM_DIR)/xcheck.log

# A netlist copy whose apb_pready flop has lost its reset connection must
# fail: the output stays unknown until the first transfer. The flop is
# matched under any instance prefix.
xcheck-fails: $(XSIM_DIR)/xcheck_design.svh
	@echo "xcheck-fails: level $(LEVEL), netlist $(XSIM_NETLIST)"
	@mkdir -p $(XSIM_DIR)/no_reset
	sed "/sdfrtp_[0-9] \\\\[^ ]*u_apb\.apb_pready\$$_DFFE_PP0P_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" \
	  $(XSIM_NETLIST) > $(XSIM_DIR)/no_reset/$(DESIGN).v
	! cmp -s $(XSIM_NETLIST) $(XSIM_DIR)/no_reset/$(DESIGN).v
	! $(call xsim_run,no_reset,$(XSIM_DIR)/no_reset/$(DESIGN).v)
	grep -E 'XCHECK|ERROR' $(XSIM_DIR)/no_reset.log | head -5
	grep -q 'apb_pready is x' $(XSIM_DIR)/no_reset.log
	grep -q '^XCHECK FAIL' $(XSIM_DIR)/no_reset.log
	@echo "xcheck-fails: the flop without reset was found, as expected"

.PHONY: xcheck xcheck-fails

# ============================================================================
# Unit bench of the APB slave and register block
# ============================================================================

UNIT_DIR     := build/unit

# RTL runs take the kit's cell models from the bench's own file list.
RTL_SIM      = taskset -c $(SIM_CPUS) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

unit-apb:
	@mkdir -p $(UNIT_DIR)
	status=0; $(RTL_SIM) -f tests/unit/dfb_apb_tb.f --top dfb_apb_tb > $(UNIT_DIR)/dfb_apb_tb.log 2>&1 || status=$$?; \
	  grep -E 'FAIL|FATAL|error|^PASS' $(UNIT_DIR)/dfb_apb_tb.log | head -40; \
	  [ $$status -eq 0 ] && grep -q '^PASS dfb_apb_tb$$' $(UNIT_DIR)/dfb_apb_tb.log

.PHONY: unit-apb

# ============================================================================
# Crossing faults
# ============================================================================
# Each patch of tests/cases puts one mended fault of the APB crossing back
# into a copy of rtl/. The test written for that fault must pass on an
# intact copy and fail on the patched one with its own message.

FAULT_DIR     := build/crossing_faults
FAULTS        := 1 2 3

# plusargs of the testbench run of design.json with the named test
bench_run     = $(shell python3 -c 'import json; print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"))')

FAULT_1_LIST  := tb/dfb_tb.f
FAULT_1_TOP   := dfb_tb
FAULT_1_ARGS   = $(call bench_run,core_reset)
FAULT_1_PASS  := ^BENCH PASS$$
FAULT_1_FAIL  := ^BENCH FAIL core_reset: read of 0x[0-9a-f]* met by a core reset

FAULT_2_LIST  := tb/dfb_tb.f
FAULT_2_TOP   := dfb_tb
FAULT_2_ARGS   = $(call bench_run,min_reset)
FAULT_2_PASS  := ^BENCH PASS$$
FAULT_2_FAIL  := ^BENCH FAIL min_reset: both resets, .*: no response

FAULT_3_LIST  := tests/unit/dfb_apb_tb.f
FAULT_3_TOP   := dfb_apb_tb
FAULT_3_ARGS   =
FAULT_3_PASS  := ^PASS dfb_apb_tb$$
FAULT_3_FAIL  := FAIL lost core edge:

# $(call fault_run,N,COPY): the test of fault N on the rtl/ of COPY, log in FAULT_DIR/N/COPY.log
fault_run = $(RTL_SIM) -f $(FAULT_DIR)/$(1)/$(2).f --top $(FAULT_$(1)_TOP) $(FAULT_$(1)_ARGS) \
              > $(FAULT_DIR)/$(1)/$(2).log 2>&1

crossing-faults: $(addprefix crossing-fault-,$(FAULTS))
	@echo "crossing-faults: every test passed on its intact copy and failed on its patched copy, as expected"

$(addprefix crossing-fault-,$(FAULTS)): crossing-fault-%:
	@echo "crossing-fault-$*: tests/cases/crossing_fault_$*.patch, $(FAULT_$*_TOP) $(FAULT_$*_ARGS)"
	rm -rf $(FAULT_DIR)/$*
	mkdir -p $(FAULT_DIR)/$*/intact $(FAULT_DIR)/$*/patched
	cp -r rtl $(FAULT_DIR)/$*/intact/
	cp -r rtl $(FAULT_DIR)/$*/patched/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(FAULT_DIR)/$*/patched < tests/cases/crossing_fault_$*.patch
	for copy in intact patched; do sed "s|^rtl/|$(FAULT_DIR)/$*/$$copy/rtl/|" $(FAULT_$*_LIST) > $(FAULT_DIR)/$*/$$copy.f; done
	status=0; $(call fault_run,$*,intact) || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '$(FAULT_$*_PASS)' $(FAULT_DIR)/$*/intact.log; then \
	    grep -E 'FAIL|FATAL|error' $(FAULT_DIR)/$*/intact.log | head -12; \
	    echo "crossing-fault-$*: the test does not pass on the intact copy"; exit 1; \
	  fi
	status=0; $(call fault_run,$*,patched) || status=$$?; \
	  grep -E 'FAIL|FATAL|error' $(FAULT_DIR)/$*/patched.log | head -16; \
	  [ $$status -ne 0 ] && grep -q '$(FAULT_$*_FAIL)' $(FAULT_DIR)/$*/patched.log

.PHONY: crossing-faults $(addprefix crossing-fault-,$(FAULTS))
