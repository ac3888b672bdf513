# pic: synthesis, layout, hand-off views and sign-off
#
# Each stage is redone when the content of its inputs changes: a stamp file
# holds their hashes and is only rewritten when they differ.
#
# Two configurations of the one RTL: pic, with four replica lanes, builds
# under build/, and pic6, with six, under build/pic6/. pic6_eco1 is pic6
# release 1.1 with its first functional ECO: the patches in eco/pic6_eco1
# applied to a copy of the sources, and a scripted change to pic6's routed
# database, under build/pic6_eco1/. pic140 is pic's 140 MHz speed grade:
# pic's RTL with the variant files that designs/pic140.json names in place
# of some of its modules, under build/pic140/. Stage targets take
# CONFIG=pic6, pic6_eco1 or pic140 (default pic). all, handoff, views,
# checks, signoff and release run every configuration unless CONFIG is given.
#
# The compute clock's period comes from the configuration's design file and
# reaches the constraints as PIC_CLK_PERIOD.

CONFIGS := pic pic6 pic6_eco1 pic140 picb picb_eco1 picc picw
BOTH_GOALS := all handoff views checks signoff release

ifeq ($(CONFIG),)
ifneq ($(filter $(BOTH_GOALS),$(or $(MAKECMDGOALS),all)),)
.PHONY: $(BOTH_GOALS)
$(BOTH_GOALS):
	@status=0; for config in $(CONFIGS); do $(MAKE) CONFIG=$$config $@ || status=1; done; exit $$status
else
CONFIG := pic
endif
endif

ifneq ($(CONFIG),)

# Configurations
ifeq ($(CONFIG),pic)
LANES := 4
BUILD := build
DESIGN := design.json
else ifeq ($(CONFIG),pic6)
LANES := 6
BUILD := build/pic6
DESIGN := designs/pic6.json
else ifeq ($(CONFIG),pic6_eco1)
LANES := 6
BUILD := build/pic6_eco1
DESIGN := designs/pic6_eco1.json
ECO_DIR := eco/pic6_eco1
START_CONFIG := pic6
START_LAYOUT := build/pic6/layout
else ifeq ($(CONFIG),pic140)
LANES := 4
BUILD := build/pic140
DESIGN := designs/pic140.json
# Its file list is the design file's
LIST_FROM_DESIGN := 1
# pic's outline, kept while the grade's cells fill it within the band, and
# with it pic's abstract
export PIC_DIE := 1407.15 1829.295
ABSTRACT_OF := pic
# Its own layout settings on top of pic's
export PIC_CONFIG_SETTINGS := flow/pic140.tcl
else ifeq ($(CONFIG),picb)
LANES := 4
BUILD := build/picb
DESIGN := designs/picb.json
# pic's outline, pins and band split, with spare-cell clusters placed in it
export PIC_DIE := 1407.15 1829.295
ABSTRACT_OF := pic
export PIC_CONFIG_SETTINGS := flow/picb.tcl
SPARES := 1
else ifeq ($(CONFIG),picb_eco1)
LANES := 4
BUILD := build/picb_eco1
DESIGN := designs/picb_eco1.json
ECO_DIR := eco/picb_eco1
START_CONFIG := picb
START_LAYOUT := build/picb/layout
# Its patches change the register map in doc/interface.rst too
ECO_SOURCES := rtl tb model tests doc
ECO_RUN := +test=dropped +seed=2
SPARES := 1
SPARES_USED = $(LAYOUT_DIR)/spares_used.txt
else ifeq ($(CONFIG),picc)
LANES := 4
BUILD := build/picc
DESIGN := designs/picc.json
# picb ECO 1's patched copy, which that configuration's own make call keeps,
# with the revision's variant files in place of some of its modules
LIST_FROM_DESIGN := 1
BASE_CONFIG := picb_eco1
BASE_SOURCE := build/picb_eco1/source
# Variants that keep every register's next state, proved against the copy's
# module; the rest change when registers load and are covered by the bench
PROVED_VARIANTS := variants/picc/pic_code_window.sv
# Their gates take scan_en, which the proofs hold low
export PIC_VARIANT_HELD := scan_en=0
# The code window takes the lane clock as well
export PIC_VARIANT_CLOCKS := clk lane_clk
export PIC_DIE := 1407.15 1829.295
ABSTRACT_OF := pic
export PIC_CONFIG_SETTINGS := flow/picc.tcl
SPARES := 1
else ifeq ($(CONFIG),picw)
LANES := 4
BUILD := build/picw
DESIGN := designs/picw.json
# picc's sources, synthesis and proofs, laid out on the landscape slot with
# its own outline, pins, macro rows, grid and spare sites
LIST_FROM_DESIGN := 1
BASE_CONFIG := picb_eco1
BASE_SOURCE := build/picb_eco1/source
PROVED_VARIANTS := variants/picc/pic_code_window.sv
export PIC_VARIANT_HELD := scan_en=0
export PIC_VARIANT_CLOCKS := clk lane_clk
export PIC_CONFIG_SETTINGS := flow/picw.tcl
SPARES := 1
SPARE_PLAN := flow/picw_spare_clusters.txt
# Its own pin-order file, which the hand-off's must equal
PIN_ORDER := flow/picw.pins
else
$(error CONFIG is pic, pic6, pic6_eco1, pic140, picb, picb_eco1, picc or picw, not $(CONFIG))
endif

# Settings that only some configurations export, cleared for every other
# configuration, also in a make started from theirs
ifeq ($(filter pic140 picb picc,$(CONFIG)),)
PIC_DIE :=
unexport PIC_DIE
endif
ifeq ($(filter pic140 picb picc picw,$(CONFIG)),)
PIC_CONFIG_SETTINGS :=
unexport PIC_CONFIG_SETTINGS
endif
SPARE_PLAN ?= flow/spare_clusters.txt

# The compute clock's period, from the design file's first clock
PIC_CLK_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN))
ifeq ($(PIC_CLK_PERIOD),)
$(error no clock period in $(DESIGN))
endif
export PIC_CLK_PERIOD

include tools/tools.mk

SIGNOFF_CONFIG := signoff/$(CONFIG).toml
# An ECO keeps its start's power grid and feed points
POWER_SOURCES := signoff/$(or $(START_CONFIG),$(CONFIG))_power.toml
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
HANDOFF_DIR := $(BUILD)/handoff
STAMPS := $(BUILD)/stamps
ifneq ($(LIST_FROM_DESIGN),)
RTL_LIST := $(BUILD)/files.f
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
else ifeq ($(ECO_DIR),)
RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's#//.*##' -e 's/\#.*//' $(RTL_LIST) | tr ' ' '\n' | grep -v -e '^[+-]' -e '^$$')
else
SOURCE := $(BUILD)/source
RTL_LIST := $(SOURCE)/rtl/files.f
RTL_FILES = $(STAMPS)/source
endif
SDC := constraints/pic.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SPARE_FILES := $(if $(filter picb picc picw,$(CONFIG)),flow/spares.tcl $(SPARE_PLAN))
# picc's settings start from picb's; picw's floorplan, pins and band split
# are files of its own
BASE_SETTINGS := $(if $(filter picc,$(CONFIG)),flow/picb.tcl)
PLAN_FILES := $(if $(filter picw,$(CONFIG)),flow/picw_floorplan.tcl flow/picw_io.tcl flow/picw.pins)
FLOW_SETUP := flow/settings.tcl flow/setup.tcl Makefile tools/tools.mk $(PIC_CONFIG_SETTINGS) $(BASE_SETTINGS) $(SPARE_FILES) $(PLAN_FILES)

include checks/checks.mk

.PHONY: all synth floorplan place cts route eco gds handoff views picture signoff release ci-flow bench bench-lanes power-sources check-power-sources \
        equiv-synth equiv-place equiv-variants equiv-variants-fault check-floorplan early clean FORCE
.DELETE_ON_ERROR:

all: handoff picture

# Stamps
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Patched sources of an ECO: a copy of the release's RTL, testbench, model
# and cases with the ECO's patches applied in name order, its file list
# pointing into the copy
ifneq ($(ECO_DIR),)
.PHONY: source
source: $(RTL_LIST)
ECO_SOURCES ?= rtl tb model tests
SOURCE_FILES = $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc' | sort)

$(STAMPS)/source: $(SOURCE_FILES) $(sort $(wildcard $(ECO_DIR)/*.patch)) FORCE
	$(call stamp,)

$(RTL_LIST): $(STAMPS)/source
	@rm -rf $(SOURCE); mkdir -p $(SOURCE)
	cp -r $(ECO_SOURCES) $(SOURCE)/
	@for patch in $(sort $(wildcard $(ECO_DIR)/*.patch)); do \
	    echo "patch $$patch"; patch -d $(SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's#^rtl/#$(SOURCE)/rtl/#' $(RTL_LIST)
endif

# A design file's list of sources, for a configuration that takes it from there
ifneq ($(LIST_FROM_DESIGN),)
$(STAMPS)/files: $(DESIGN) FORCE
	$(call stamp,)
$(RTL_LIST): $(STAMPS)/files
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@
endif

# Sources that another configuration's patched copy provides
ifneq ($(BASE_CONFIG),)
.PHONY: base-source
base-source:
	$(MAKE) CONFIG=$(BASE_CONFIG) source
$(filter $(BASE_SOURCE)/%,$(RTL_FILES)): base-source ;
endif

# Synthesis
synth: $(SYNTH_DIR)/pic.v

$(STAMPS)/synth: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,lanes=$(LANES) clk=$(PIC_CLK_PERIOD) $(TOOL_VERSIONS))

$(SYNTH_DIR)/pic.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)

# Layout stages: $(1) stage, $(2) database in, $(3) clock tree built
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	PIC_LAYOUT_DIR=$(LAYOUT_DIR) PIC_THREADS=$(PNR_THREADS) PIC_NETLIST=$(SYNTH_DIR)/pic.v \
	PIC_SDC=$(SDC) PIC_STAGE_IN=$(2) PIC_TREE_BUILT=$(3) \
	    $(call PNR_RUN,flow/$(1).tcl,$(LAYOUT_DIR)/$(1).log)
endef

ifeq ($(ECO_DIR),)
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/final.def

$(STAMPS)/floorplan: $(SYNTH_DIR)/pic.v $(SDC_FILES) $(FLOW_SETUP) flow/floorplan.tcl flow/macro_rows.tcl flow/scan.tcl flow/pdn.tcl flow/io.tcl flow/pins.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(LAYOUT_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan,,0)

$(STAMPS)/place: $(LAYOUT_DIR)/floorplan.odb $(SDC_FILES) $(FLOW_SETUP) flow/place.tcl flow/scan.tcl flow/checks.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(LAYOUT_DIR)/place.odb: $(STAMPS)/place
	$(call layout_stage,place,$(LAYOUT_DIR)/floorplan.odb,0)

$(STAMPS)/cts: $(LAYOUT_DIR)/place.odb $(SDC_FILES) $(FLOW_SETUP) flow/cts.tcl flow/checks.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(LAYOUT_DIR)/cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts,$(LAYOUT_DIR)/place.odb,0)

$(STAMPS)/route: $(LAYOUT_DIR)/cts.odb $(SDC_FILES) $(FLOW_SETUP) flow/route.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(LAYOUT_DIR)/route.odb: $(STAMPS)/route
	$(call layout_stage,route,$(LAYOUT_DIR)/cts.odb,1)

$(STAMPS)/eco: $(LAYOUT_DIR)/route.odb $(SDC_FILES) $(FLOW_SETUP) flow/eco.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(LAYOUT_DIR)/final.def: $(STAMPS)/eco
	$(call layout_stage,eco,$(LAYOUT_DIR)/route.odb,1)

else
# The ECO starts from the start configuration's final database, which its own
# make call keeps up to date. The floorplan's records and the pin file come
# with it, since the ECO leaves both as they are.
START_DATABASE := $(START_LAYOUT)/final.odb

.PHONY: start eco-diff
start:
	$(MAKE) CONFIG=$(START_CONFIG) eco

$(START_DATABASE): start ;

# The netlist change: the start's synthesis against the ECO's
eco-diff: $(SYNTH_DIR)/pic.v
	$(MAKE) CONFIG=$(START_CONFIG) synth
	python3 tools/eco_diff.py $(START_LAYOUT)/../synth $(SYNTH_DIR) $(BUILD)/diff

eco: $(LAYOUT_DIR)/final.def
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.def ;

# A metal-only ECO routes its branches in a scratch session of their own
# (route.tcl), joins them to the patched layout (splice.py) and reads the
# result back (final.tcl)
ECO_ROUTE := $(wildcard $(ECO_DIR)/route.tcl)
ECO_STEPS := $(ECO_DIR)/layout.tcl $(if $(ECO_ROUTE),$(ECO_DIR)/route.tcl $(ECO_DIR)/splice.py $(ECO_DIR)/final.tcl)

$(STAMPS)/eco: $(START_DATABASE) $(SYNTH_DIR)/pic.v $(SDC_FILES) $(FLOW_SETUP) flow/checks.tcl $(ECO_STEPS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(LAYOUT_DIR)/final.def: $(STAMPS)/eco
	@mkdir -p $(LAYOUT_DIR)
	cp $(START_LAYOUT)/floorplan.txt $(START_LAYOUT)/synchronizers.txt $(START_LAYOUT)/pic.pins $(LAYOUT_DIR)/
	PIC_LAYOUT_DIR=$(LAYOUT_DIR) PIC_THREADS=$(PNR_THREADS) PIC_NETLIST=$(SYNTH_DIR)/pic.v \
	PIC_SDC=$(SDC) PIC_STAGE_IN=$(START_DATABASE) PIC_TREE_BUILT=1 \
	    $(call PNR_RUN,$(ECO_DIR)/layout.tcl,$(LAYOUT_DIR)/eco.log)
ifneq ($(ECO_ROUTE),)
	PIC_LAYOUT_DIR=$(LAYOUT_DIR) PIC_THREADS=$(PNR_THREADS) \
	    $(call PNR_RUN,$(ECO_DIR)/route.tcl,$(LAYOUT_DIR)/eco_route.log)
	python3 $(ECO_DIR)/splice.py --patched $(LAYOUT_DIR)/patched.def --branches $(LAYOUT_DIR)/branches.def \
	    --changes $(LAYOUT_DIR)/eco_changes.txt --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    --out $(LAYOUT_DIR)/eco.def > $(LAYOUT_DIR)/splice.log
	PIC_LAYOUT_DIR=$(LAYOUT_DIR) PIC_THREADS=$(PNR_THREADS) PIC_SDC=$(SDC) \
	    $(call PNR_RUN,$(ECO_DIR)/final.tcl,$(LAYOUT_DIR)/eco_final.log)
endif
endif

# GDS: the routed DEF merged with the kit's cell and macro layouts
gds: $(LAYOUT_DIR)/pic.gds
$(LAYOUT_DIR)/pic.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd out=$@ -r flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

# Hand-off views: abstract, netlist and both corners' SPEF from the final
# DEF, then each corner's functional and test Liberty and each mode's
# constraints in a session of their own
HANDOFF_VIEWS := pic.gds pic.lef pic.def pic.v pic.pins pic_slow.lib pic_fast.lib pic_slow.spef pic_fast.spef \
                 pic_test_slow.lib pic_test_fast.lib pic_slow_min.lib pic_fast_min.lib pic_test_slow_min.lib pic_test_fast_min.lib \
                 pic_func.sdc pic_shift.sdc pic_test.sdc
handoff views: $(HANDOFF_DIR)/pic.lef

$(STAMPS)/handoff: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/pic.gds $(SDC_FILES) flow/settings.tcl flow/views.tcl flow/parasitics.tcl \
                  $(if $(SPARES),checks/spares.py $(SPARE_PLAN)) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(HANDOFF_DIR)/pic.lef: $(STAMPS)/handoff
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/pic.gds $(LAYOUT_DIR)/pic.pins $(HANDOFF_DIR)/
	for step in layout slow fast test_slow test_fast shift test; do \
	    PIC_VIEW_STEP=$$step PIC_VIEWS_DIR=$(HANDOFF_DIR) PIC_DEF=$(LAYOUT_DIR)/final.def PIC_SDC=$(SDC) \
	        $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/views.tcl > $(HANDOFF_DIR)/views_$$step.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/views_$$step.log; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/work
	cd $(HANDOFF_DIR) && ls $(HANDOFF_VIEWS) > /dev/null && mkdir -p logs && mv views_*.log logs/
ifneq ($(SPARES),)
	python3 checks/spares.py --def $(LAYOUT_DIR)/final.def --plan $(SPARE_PLAN) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	    --report $(HANDOFF_DIR)/pic_spares.txt > $(HANDOFF_DIR)/logs/spares.log || { tail -20 $(HANDOFF_DIR)/logs/spares.log; exit 1; }
endif

# Pictures, drawn from the DEF
picture: $(LAYOUT_DIR)/pic.png
$(LAYOUT_DIR)/pic.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PIC_DEF=$< PIC_IMAGE=$@ PIC_SMALL_IMAGE=$(LAYOUT_DIR)/pic_small.png PIC_CONGESTION= QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb flow/picture.tcl
	PIC_DEF=$(LAYOUT_DIR)/place.def PIC_IMAGE=$@ PIC_CONGESTION=$(LAYOUT_DIR)/place_congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/place_picture.log 2>&1

# Checks of the placed design
# An ECO has no placement stage: its final database is checked, with the
# chains as the ECO left them
ifeq ($(ECO_DIR),)
CHECKED_DATABASE := $(LAYOUT_DIR)/place.odb
CHECKED_TREE := 0
else
CHECKED_DATABASE := $(LAYOUT_DIR)/final.odb
CHECKED_TREE := 1
endif

check-floorplan: $(CHECKED_DATABASE) flow/check_floorplan.tcl
	PIC_LAYOUT_DIR=$(LAYOUT_DIR) PIC_THREADS=$(PNR_THREADS) PIC_NETLIST=$(SYNTH_DIR)/pic.v PIC_SDC=$(SDC) \
	PIC_STAGE_IN=$(CHECKED_DATABASE) PIC_TREE_BUILT=$(CHECKED_TREE) \
	    $(call PNR_RUN,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)
	@tail -3 $(LAYOUT_DIR)/check_floorplan.log

equiv-synth: $(SYNTH_DIR)/pic.v
	$(call EQUIV_RUN,$(SYNTH_DIR)/pic.v,$(BUILD)/equiv/synth)

equiv-place: $(LAYOUT_DIR)/place.odb
	$(call EQUIV_RUN,$(LAYOUT_DIR)/place.v,$(BUILD)/equiv/place)

# A configuration's variant files, each proved equal to the reference module
# of its name (pic's, or for picc the patched copy's, with that copy's file
# list), and the proof seen to fail on a damaged copy: for pic140 a carrier
# NCO whose adder takes a carry into bit 0, for picc a code window whose word
# gate misses the returns
VARIANTS := $(or $(PROVED_VARIANTS),$(filter variants/%,$(RTL_FILES)))
REFERENCE_RTL := $(if $(BASE_SOURCE),$(BASE_SOURCE)/rtl,rtl)
export PIC_REFERENCE_LIST := $(REFERENCE_RTL)/files.f
VARIANT_FAULT_DIR := $(BUILD)/equiv/variant_fault
ifneq ($(filter picc picw,$(CONFIG)),)
VARIANT_FAULT_MODULE := pic_code_window
VARIANT_FAULT_EDIT := s/\.enable(load | shift | accept)/.enable(load | shift)/
else
VARIANT_FAULT_MODULE := pic_carrier_nco
VARIANT_FAULT_EDIT := s/{generated\[9\]\[30:0\], 1'"'"'b0}/{generated[9][30:0], 1'"'"'b1}/
endif
VARIANT_FAULT_FILE := $(filter %/$(VARIANT_FAULT_MODULE).sv,$(VARIANTS))

equiv-variants: $(RTL_LIST)
	@test -n "$(VARIANTS)" || { echo "$(CONFIG) has no variant files"; exit 1; }
	@status=0; for variant in $(VARIANTS); do \
	    module=$$(basename $$variant .sv); echo "equiv-variants: $$module"; \
	    $(VARIANT_EQUIV) $(REFERENCE_RTL)/$$module.sv $$variant $$module $(BUILD)/equiv/variants/$$module || status=1; \
	done; exit $$status

equiv-variants-fault: $(RTL_LIST)
	@mkdir -p $(VARIANT_FAULT_DIR)
	sed '$(VARIANT_FAULT_EDIT)' $(VARIANT_FAULT_FILE) > $(VARIANT_FAULT_DIR)/$(VARIANT_FAULT_MODULE).sv
	@! cmp -s $(VARIANT_FAULT_FILE) $(VARIANT_FAULT_DIR)/$(VARIANT_FAULT_MODULE).sv || { echo "equiv-variants-fault: the fault was not applied"; exit 1; }
	$(VARIANT_EQUIV) --expect-difference $(REFERENCE_RTL)/$(VARIANT_FAULT_MODULE).sv $(VARIANT_FAULT_DIR)/$(VARIANT_FAULT_MODULE).sv \
	    $(VARIANT_FAULT_MODULE) $(VARIANT_FAULT_DIR)/run

early: $(LAYOUT_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def --out $(BUILD)/early

# Continuous integration: the flow through global placement and its checks
ci-flow: place check-floorplan equiv-place early $(LAYOUT_DIR)/place.png

# Testbench on an open simulator at the configuration's lane count, and the
# lanes run at six and eight replica lanes
ifneq ($(BASE_CONFIG),)
# The patched copy's bench, run from the copy's root on a file list that
# names the sources from /
ABSOLUTE_LIST := $(BUILD)/bench_files.f
$(ABSOLUTE_LIST): $(RTL_LIST)
	sed 's#^#$(CURDIR)/#' $(RTL_LIST) > $@

bench: $(ABSOLUTE_LIST)
	BENCH_DEFINES=+define+PIC_REPLICA_LANES=$(LANES) $(BASE_SOURCE)/tb/run.sh $(CURDIR)/$(ABSOLUTE_LIST) $(CURDIR)/$(BUILD)/bench
else ifeq ($(ECO_DIR),)
bench:
	BENCH_DEFINES=+define+PIC_REPLICA_LANES=$(LANES) tb/run.sh $(RTL_LIST) $(BUILD)/bench
else
# The copy's bench runs from the copy's root, so its file list names the
# sources from /
ABSOLUTE_LIST := $(BUILD)/bench_files.f
$(ABSOLUTE_LIST): $(RTL_LIST)
	sed 's#^$(SOURCE)/#$(CURDIR)/$(SOURCE)/#' $(RTL_LIST) > $@

bench: $(ABSOLUTE_LIST)
	BENCH_DEFINES=+define+PIC_REPLICA_LANES=$(LANES) $(SOURCE)/tb/run.sh $(CURDIR)/$(ABSOLUTE_LIST) $(CURDIR)/$(BUILD)/bench
endif

# An ECO's new run on the patched sources, and on its start's RTL, where it
# must fail
ifneq ($(ECO_RUN),)
.PHONY: bench-eco-run bench-eco-run-fault
START_LIST := $(BUILD)/start_files.f
$(START_LIST): rtl/files.f
	sed 's#^rtl/#$(CURDIR)/rtl/#' rtl/files.f > $@

bench-eco-run: $(ABSOLUTE_LIST)
	BENCH_DEFINES=+define+PIC_REPLICA_LANES=$(LANES) $(SOURCE)/tb/run.sh $(CURDIR)/$(ABSOLUTE_LIST) $(CURDIR)/$(BUILD)/eco_run "$(ECO_RUN)"

bench-eco-run-fault: $(START_LIST) $(RTL_LIST)
	BENCH_DEFINES=+define+PIC_REPLICA_LANES=$(LANES) $(SOURCE)/tb/run.sh $(CURDIR)/$(START_LIST) $(CURDIR)/$(BUILD)/eco_run_fault \
	    "$(ECO_RUN)" > $(BUILD)/eco_run_fault.log 2>&1; status=$$?; cat $(BUILD)/eco_run_fault.log; \
	if [ $$status -eq 0 ]; then echo "bench-eco-run-fault: FAIL the run passed on $(START_CONFIG)'s RTL"; exit 1; fi; \
	grep -q '^FAIL' $(BUILD)/eco_run_fault.log || { echo "bench-eco-run-fault: FAIL the run did not run"; exit 1; }; \
	grep -h 'BENCH FAIL' $(BUILD)/eco_run_fault/*.log | head -1
endif

ifneq ($(BASE_CONFIG),)
bench-lanes: $(ABSOLUTE_LIST)
	for lanes in 6 8; do \
	    BENCH_DEFINES=+define+PIC_REPLICA_LANES=$$lanes $(BASE_SOURCE)/tb/run.sh $(CURDIR)/$(ABSOLUTE_LIST) $(CURDIR)/$(BUILD)/bench$$lanes +test=lanes || exit 1; \
	done
else ifeq ($(ECO_DIR),)
bench-lanes:
	for lanes in 6 8; do \
	    BENCH_DEFINES=+define+PIC_REPLICA_LANES=$$lanes tb/run.sh $(RTL_LIST) build/bench$$lanes +test=lanes || exit 1; \
	done
else
bench-lanes: $(ABSOLUTE_LIST)
	for lanes in 6 8; do \
	    BENCH_DEFINES=+define+PIC_REPLICA_LANES=$$lanes $(SOURCE)/tb/run.sh $(CURDIR)/$(ABSOLUTE_LIST) $(CURDIR)/$(BUILD)/bench$$lanes +test=lanes || exit 1; \
	done
endif

# Supply feed points for the IR-drop check, generated from the final DEF and
# committed; sign-off stops if the committed file no longer matches the layout
power-sources: $(LAYOUT_DIR)/final.def flow/ir_sources.py
	python3 flow/ir_sources.py $(LAYOUT_DIR)/final.def $(POWER_SOURCES)

check-power-sources: $(LAYOUT_DIR)/final.def flow/ir_sources.py
	python3 flow/ir_sources.py $(LAYOUT_DIR)/final.def $(BUILD)/$(CONFIG)_power.toml
	@diff -q -I '^# Generated' $(POWER_SOURCES) $(BUILD)/$(CONFIG)_power.toml || \
	    { echo "$(POWER_SOURCES) is stale: run make CONFIG=$(CONFIG) power-sources"; exit 1; }

# Sign-off: the command on the final layout, then the project's own checks;
# make release holds the run to the release bars
SIGNOFF_FLAGS ?=
# An ECO's own checks add the netlist change against its start, a
# configuration with variants their proofs, and picc and picw the gate monitor
OWN_CHECKS := check-floorplan checks $(if $(ECO_DIR),eco-diff) $(if $(VARIANTS),equiv-variants equiv-variants-fault) \
              $(if $(SPARES),check-spares $(if $(ECO_DIR),,check-spares-faults)) \
              $(if $(filter picc picw,$(CONFIG)),check-gate-monitor check-gate-monitor-fault)

signoff: gds handoff picture check-power-sources
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; $(MAKE) -k $(OWN_CHECKS) || status=1; exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(HANDOFF_DIR) $(STAMPS) $(BUILD)/equiv $(SOURCE) $(BUILD)/diff

endif
