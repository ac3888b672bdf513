# Project checks of the netlists and the layout, beside sign-off.
# Inputs default to the configuration's routed block; give another netlist
# with make check-reset-x CHECK_NETLIST=build/synth/pic.v, and so on.

include tools/sim_checks.mk

CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_DEF ?= $(LAYOUT_DIR)/final.def
CHECK_GDS ?= $(LAYOUT_DIR)/pic.gds
CHECK_LANES ?= $(LANES)
CHECK_CONFIG ?= $(CONFIG)
CHECK_VIEWS_DIR ?= $(HANDOFF_DIR)
PIC_CHECKS_DIR ?= $(CURDIR)/$(BUILD)/checks
PIC_SCAN_CHAINS ?= $(CURDIR)/$(LAYOUT_DIR)/scan_chains.txt
export PIC_CHECKS_DIR PIC_SCAN_CHAINS

.PHONY: checks check-reset-x check-latency check-scan check-loops check-tm2 check-clock-tree check-views check-views-faults \
        check-views-layout check-views-layout-faults

checks: check-reset-x check-latency check-scan check-loops check-tm2 check-clock-tree check-views check-views-faults \
        check-views-layout check-views-layout-faults

check-reset-x: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/reset_x $(CHECK_NETLIST)

check-latency: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/latency $(CHECK_NETLIST)

check-scan: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/scan_shift $(CHECK_NETLIST)

# Timed on the hand-off netlist and SPEF, as sign-off times the block
check-loops:
	PIC_VIEWS=$(CHECK_VIEWS_DIR) PIC_LANES=$(CHECK_LANES) $(CHECK_OPENROAD) checks/loops.tcl

check-tm2: $(CHECK_GDS)
	$(CHECK_PYTHON) checks/no_tm2.py $(CHECK_GDS)

check-clock-tree:
	PIC_VIEWS=$(CHECK_VIEWS_DIR) $(CHECK_OPENROAD) checks/clock_tree.tcl

# Hand-off views read together, and the same check on damaged copies of them.
# A view kept elsewhere takes its own option, such as --def FILE. The port
# budgets are held to the configuration's row of runs/signoff.csv. An ECO's
# views must also keep its start's abstract, and pic140's views pic's; a
# configuration with a pin-order file of its own holds its abstract to that
# file and to its floorplan's die.
KEPT_VIEWS := $(if $(START_LAYOUT),$(dir $(START_LAYOUT))handoff,$(if $(ABSTRACT_OF),build/handoff))
# The port budgets take the register clock arrivals of the clock-tree check.
CHECK_VIEWS_OPTIONS ?= --clock-tree $(PIC_CHECKS_DIR)/clock_tree $(if $(KEPT_VIEWS),--start $(KEPT_VIEWS)) \
                       $(if $(PIN_ORDER),--pin-order $(PIN_ORDER) --outline $(LAYOUT_DIR)/floorplan.txt)

.PHONY: kept-views
kept-views:
	$(if $(ABSTRACT_OF),$(MAKE) CONFIG=$(ABSTRACT_OF) handoff)

check-views: check-clock-tree $(if $(ABSTRACT_OF),kept-views)
	$(CHECK_PYTHON) checks/views.py --dir $(CHECK_VIEWS_DIR) --config $(CHECK_CONFIG) $(CHECK_VIEWS_OPTIONS)

# The standard library's unittest, so that no test package is needed
check-views-faults: check-clock-tree $(if $(ABSTRACT_OF),kept-views)
	PYTHONDONTWRITEBYTECODE=1 PIC_VIEWS_OPTIONS="--dir $(CHECK_VIEWS_DIR) --config $(CHECK_CONFIG) $(CHECK_VIEWS_OPTIONS)" \
	    $(CHECK_PYTHON) checks/test_views.py

# Each Liberty view timed in a chip-level wrapper against the flat block, with
# sign-off's port figures beside the flat run's, and then two views with one
# arc moved by 50 ps, which must fail at that arc alone
CHECK_STA ?= sta -no_init -no_splash -exit
CHECK_SIGNOFF ?= build/signoff/$(CHECK_CONFIG)
VIEWS_LAYOUT_OPTIONS = --dir $(CHECK_VIEWS_DIR) --config $(CHECK_CONFIG) --clock-tree $(PIC_CHECKS_DIR)/clock_tree \
                       --work $(PIC_CHECKS_DIR)/views_layout --sta "$(CHECK_STA)"
VIEWS_LAYOUT_FAULTS := scan_en,cfg_clk,hold_rising,0.05,test,slow smp_data[0],clk,setup_rising,0.05,func,slow

check-views-layout: check-clock-tree
	$(CHECK_PYTHON) checks/views_layout.py $(VIEWS_LAYOUT_OPTIONS) --signoff $(CHECK_SIGNOFF) \
	    --report $(PIC_CHECKS_DIR)/views_layout.tsv

check-views-layout-faults: check-views-layout
	for damage in $(VIEWS_LAYOUT_FAULTS); do \
	    $(CHECK_PYTHON) checks/views_layout.py $(VIEWS_LAYOUT_OPTIONS) --damage "$$damage" --expect-fail || exit 1; \
	done

# Register-port reads of both code memories while the lanes fetch, on the
# configuration's RTL, and the same bench on a copy whose register port
# acknowledges a code access at once (the mutant of memory_done that
# sign-off's locked bench does not see), where its data check must fail.
# Run by CI; make checks, signoff and release do not run them.
CODE_WAIT_OPTIONS = --period $(PIC_CLK_PERIOD) --defines +define+PIC_REPLICA_LANES=$(LANES)
CODE_WAIT_FAULT_DIR = $(PIC_CHECKS_DIR)/code_wait_fault_rtl
CODE_WAIT_LINE := assign memory_done = host_done | window_done;
CODE_WAIT_DAMAGE := assign memory_done = host_done | !window_done;

.PHONY: check-code-wait check-code-wait-fault
check-code-wait: $(RTL_LIST)
	$(CHECK_PYTHON) checks/code_wait $(RTL_LIST) $(CODE_WAIT_OPTIONS)

check-code-wait-fault: $(RTL_LIST)
	rm -rf $(CODE_WAIT_FAULT_DIR); mkdir -p $(CODE_WAIT_FAULT_DIR)
	regs=$$(grep 'pic_regs\.sv$$' $(RTL_LIST)); \
	[ "$$(grep -cF '$(CODE_WAIT_LINE)' "$$regs")" = 1 ] || { echo "code_wait: FAIL '$(CODE_WAIT_LINE)' is not once in $$regs"; exit 1; }; \
	sed 's/$(CODE_WAIT_LINE)/$(CODE_WAIT_DAMAGE)/' "$$regs" > $(CODE_WAIT_FAULT_DIR)/pic_regs.sv; \
	sed "s#^$$regs\$$#$(CODE_WAIT_FAULT_DIR)/pic_regs.sv#" $(RTL_LIST) > $(CODE_WAIT_FAULT_DIR)/files.f; \
	grep -qxF '$(CODE_WAIT_FAULT_DIR)/pic_regs.sv' $(CODE_WAIT_FAULT_DIR)/files.f || { echo "code_wait: FAIL the damaged copy is not in the file list"; exit 1; }
	$(CHECK_PYTHON) checks/code_wait $(CODE_WAIT_FAULT_DIR)/files.f $(CODE_WAIT_OPTIONS) --expect-fail --work code_wait_fault

# Spare-cell clusters of the DEF against their plan, with the spares that an
# ECO has used listed in SPARES_USED, and the same check on damaged copies
SPARES_PLAN ?= $(SPARE_PLAN)
SPARES_OPTIONS = --def $(CHECK_DEF) --plan $(SPARES_PLAN) $(if $(SPARES_USED),--used $(SPARES_USED))

.PHONY: check-spares check-spares-faults
check-spares: $(CHECK_DEF)
	$(CHECK_PYTHON) checks/spares.py $(SPARES_OPTIONS) --report $(PIC_CHECKS_DIR)/spares.txt

check-spares-faults: $(CHECK_DEF)
	PYTHONDONTWRITEBYTECODE=1 PIC_SPARES_OPTIONS="$(SPARES_OPTIONS)" $(CHECK_PYTHON) checks/test_spares.py

# Clock-gate activity of a low-power revision against its planned counts
include checks/gate_monitor.mk
