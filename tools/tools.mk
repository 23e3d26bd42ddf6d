# ============================================================================
# tools.mk : synthesis and layout tool commands
# ============================================================================

# threads, pinned
CPUS        ?= 0-7
THREADS     ?= 8

# synthesis: gatesyn, Tcl script OUT_DIR VIEW_DIR FILES..
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = taskset -c $(CPUS) gatesyn $(SYNTH_SCRIPT)

# layout: laypnr, OpenROAD scripts of flow/
PNR_RUN      = taskset -c $(CPUS) laypnr -no_init -no_splash -threads $(THREADS) -exit

# tool versions for tools/README.rst
tool-versions:
	@gatesyn --version
	@laypnr -version
	@eqcheck --version
	@poppy --version

.PHONY: tool-versions

# equivalence: eqcheck
include tools/eqcheck.mk

# gate-level simulation: Poppy
include tools/poppy.mk
