# Project checks of the netlists and the layout, beside sign-off.
# Inputs default to the routed block; give another netlist with
# make check-reset-x CHECK_NETLIST=build/synth/pic.v, and so on.

include tools/sim_checks.mk

CHECK_NETLIST ?= build/layout/final.v
CHECK_DEF ?= build/layout/final.def
CHECK_GDS ?= build/layout/pic.gds
CHECK_LANES ?= $(if $(LANES),$(LANES),4)
CHECK_SPEF_SLOW ?= build/views/pic_slow.spef
CHECK_SPEF_FAST ?= build/views/pic_fast.spef

.PHONY: checks check-reset-x check-latency check-scan check-loops check-tm2 check-clock-tree

checks: check-reset-x check-latency check-scan check-loops check-tm2 check-clock-tree

check-reset-x: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/reset_x $(CHECK_NETLIST)

check-latency: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/latency $(CHECK_NETLIST)

check-scan: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/scan_shift $(CHECK_NETLIST)

check-loops: $(CHECK_NETLIST)
	PIC_NETLIST=$(CHECK_NETLIST) PIC_SPEF=$(CHECK_SPEF_SLOW) PIC_LANES=$(CHECK_LANES) $(CHECK_OPENROAD) checks/loops.tcl

check-tm2: $(CHECK_GDS)
	$(CHECK_PYTHON) checks/no_tm2.py $(CHECK_GDS)

check-clock-tree: $(CHECK_DEF)
	PIC_DEF=$(CHECK_DEF) PIC_NETLIST=$(CHECK_NETLIST) PIC_SPEF_SLOW=extract PIC_SPEF_FAST=extract $(CHECK_OPENROAD) checks/clock_tree.tcl
