# Clock-gate activity on the workload run of the configuration's bench (the
# design file's), counted per block against checks/gate_counts.txt, and the
# same check on a copy of the RTL whose lane 0 stage 2 gate is always enabled,
# where that gate and no other must open more often than planned. Included
# from checks.mk.
GATE_COUNTS ?= checks/gate_counts.txt
GATE_MONITOR_OPTIONS = --design $(DESIGN) --table $(GATE_COUNTS) --lanes $(LANES) --period $(PIC_CLK_PERIOD) \
                       --defines +define+PIC_REPLICA_LANES=$(LANES)
GATE_MONITOR_FAULT_DIR = $(PIC_CHECKS_DIR)/gate_monitor_fault_rtl
GATE_MONITOR_FAULT_GATE := gen_lane[0].u_lane.u_gate_stage2
GATE_MONITOR_FAULT_EDIT := /pic_clock_gate u_gate_stage2 (/,/);/ s/^\( *\.enable(\)\(.*\)),$$/\1(\2) | (LANE_ID == 0)),/

.PHONY: check-gate-monitor check-gate-monitor-fault
check-gate-monitor: $(RTL_LIST) $(RTL_FILES)
	$(CHECK_PYTHON) checks/gate_monitor $(RTL_LIST) $(GATE_MONITOR_OPTIONS)

check-gate-monitor-fault: $(RTL_LIST) $(RTL_FILES)
	rm -rf $(GATE_MONITOR_FAULT_DIR); mkdir -p $(GATE_MONITOR_FAULT_DIR)
	lane=$$(grep 'pic_replica_lane\.sv$$' $(RTL_LIST)); \
	[ "$$(echo "$$lane" | grep -c .)" = 1 ] || { echo "gate_monitor: FAIL no single pic_replica_lane.sv in $(RTL_LIST)"; exit 1; }; \
	sed '$(GATE_MONITOR_FAULT_EDIT)' "$$lane" > $(GATE_MONITOR_FAULT_DIR)/pic_replica_lane.sv; \
	[ "$$(diff "$$lane" $(GATE_MONITOR_FAULT_DIR)/pic_replica_lane.sv | grep -c '^>')" = 1 ] || \
	    { echo "gate_monitor: FAIL the enable of u_gate_stage2 is not once in $$lane"; exit 1; }; \
	sed "s#^$$lane\$$#$(GATE_MONITOR_FAULT_DIR)/pic_replica_lane.sv#" $(RTL_LIST) > $(GATE_MONITOR_FAULT_DIR)/files.f; \
	grep -qxF '$(GATE_MONITOR_FAULT_DIR)/pic_replica_lane.sv' $(GATE_MONITOR_FAULT_DIR)/files.f || \
	    { echo "gate_monitor: FAIL the damaged copy is not in the file list"; exit 1; }
	$(CHECK_PYTHON) checks/gate_monitor $(GATE_MONITOR_FAULT_DIR)/files.f $(GATE_MONITOR_OPTIONS) \
	    --expect-fail '$(GATE_MONITOR_FAULT_GATE)' --work gate_monitor_fault
