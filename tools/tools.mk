# Tool command lines for the Makefile. Nothing outside tools/ names the tools.

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
SYNTH_CPUS ?= 0-3
PNR_CPUS ?= 4-11

SYNTH = taskset -c $(SYNTH_CPUS) gatesyn
PNR = taskset -c $(PNR_CPUS) laypnr
SIM = poppy
EQUIV = eqcheck
OPENROAD = openroad
KLAYOUT = klayout

TOOL_VERSIONS = $(shell gatesyn --version; laypnr -version; eqcheck --version; openroad -version 2>/dev/null | head -1)

# Synthesis: tools/synth.tcl, then no constraint may have failed to apply
define SYNTH_RUN
	PIC_FILES=$(RTL_LIST) PIC_LANES=$(LANES) PIC_SYNTH_DIR=$(SYNTH_DIR) PIC_THREADS=$(SYNTH_THREADS) \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(SYNTH_DIR)/synth.log; then echo "synthesis: the lines above did not apply"; exit 1; fi
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# Layout: one stage script in one session, its log beside the database
define PNR_RUN
	PIC_TOOL_HOOKS=tools/pnr_hooks.tcl $(PNR) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# Equivalence of a netlist with the RTL: $(1) netlist, $(2) run folder
define EQUIV_RUN
	tools/equiv.sh $(1) $(2) $(RTL_LIST) $(LANES) $(SYNTH_DIR)/hints
endef

# Equivalence of a speed grade's variant file with pic's module:
# $(VARIANT_EQUIV) [--expect-difference] REFERENCE VARIANT MODULE RUN_FOLDER
VARIANT_EQUIV = tools/equiv_variant.sh
