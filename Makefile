# Marquee-IOS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Design and build folders
DESIGN_ROOT ?= $(CURDIR)
BUILD ?= $(CURDIR)/build/flow
PYTHON ?= python3
export DESIGN_JSON := $(DESIGN_ROOT)/design.json
export FLOW_DIR := $(CURDIR)/flow
export RESULTS := $(BUILD)
export REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

design_field = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))$(1)))")
export TOP := $(call design_field,['top'].split())
RTL_FILES := $(addprefix $(DESIGN_ROOT)/,$(call design_field,['files']))
MACROS := $(call design_field,['macros'])
export FLOW_SDC := $(call design_field,['flow']['sdc'])

# OpenROAD threads, pinned so that runs repeat
export THREADS := 8

# Corners loaded in every repair. The SRAM data inputs' slew limits are tighter at the typical and
# fast corners than at the slow one.
export TIMING_CORNERS := slow typ fast

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export STDCELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
export MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export MACRO_TYP_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# Timing views of the repair stages, those that sign-off times with: the flow platform's Liberty where
# it has one (standard cells and the single-port SRAMs differ from the kit's), else the kit's
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
timing_views = $(PLATFORM_LIB)/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LIB)/$(macro)_$(2).lib) $(KIT)/sg13g2_sram/lib/$(macro)_$(2).lib))
export TIMING_SLOW_LIBS := $(call timing_views,slow_1p08V_125C,slow_1p08V_125C)
export TIMING_TYP_LIBS := $(call timing_views,typ_1p20V_25C,typ_1p20V_25C)
export TIMING_FAST_LIBS := $(call timing_views,fast_1p32V_m40C,fast_1p32V_m55C)

# Cells kept out of mapping and repair: clock gates are instantiated by the RTL only,
# and delay cells are left for hold repair
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan scan pdn place check-floorplan check-floorplan-cases early model bench bench-depths bench-lockstep \
	cts route final signoff views clean-flow

all: place

# Stages, each from the previous stage's database
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl flow/abc_fast.script
	@mkdir -p $(LOGS)
	cd $(DESIGN_ROOT) && TMPDIR=/tmp yosys -q -l $(LOGS)/synth.log -c $(FLOW_DIR)/synth.tcl \
		|| { tail -n 20 $(LOGS)/synth.log; exit 1; }
	@cat $(REPORTS)/synth_cells.txt

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl
$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/scan.tcl
$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/pdn.tcl
$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl

$(BUILD)/%.odb: flow/common.tcl $(wildcard $(DESIGN_ROOT)/constraints/*.sdc)
	@mkdir -p $(LOGS)
	cd $(DESIGN_ROOT) && $(OPENROAD) -log $(LOGS)/$*.log $(FLOW_DIR)/$*.tcl > $(LOGS)/$*.out 2> $(LOGS)/$*.err \
		|| { tail -n 20 $(LOGS)/$*.log; tail -n 5 $(LOGS)/$*.out; cat $(LOGS)/$*.err; exit 1; }
	@grep -hE '^\[(WARNING|ERROR)' $(LOGS)/$*.log | sort | uniq -c | sort -rn | head -20 || true

# Rerun one stage from the database that the stage before it left
do-%:
	rm -f $(BUILD)/$*.odb
	$(MAKE) $(BUILD)/$*.odb

# Floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	START_ODB=$(BUILD)/scan.odb PLACED_ODB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Each bad floorplan in tests/cases must fail the check
check-floorplan-cases: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/floorplan_*.tcl; do \
		name=$$(basename $$case .tcl); \
		echo "case $$name"; \
		PLACED_ODB=$(BUILD)/place.odb CASE_ODB=$(BUILD)/cases/$$name.odb $(OPENROAD) $$case > $(BUILD)/cases/$$name.log 2>&1 \
			|| { cat $(BUILD)/cases/$$name.log; exit 1; }; \
		if START_ODB=$(BUILD)/scan.odb PLACED_ODB=$(BUILD)/cases/$$name.odb $(OPENROAD) scripts/check_floorplan.tcl \
				> $(BUILD)/cases/$$name.check 2>&1; then \
			echo "case $$name: the check passed a bad floorplan"; exit 1; \
		fi; \
		grep '^FAIL' $(BUILD)/cases/$$name.check; \
	done

# Constraints of every mode on the placed database
early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.odb

model:
	$(MAKE) -C model

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench

# Throughput runs of the bench at each queue depth, in their own folder
bench-depths:
	scripts/queue_depth_bench.sh

bench-lockstep:
	QD_BUILD=build/qd_lockstep RUNS="mixed_lockstep=mixed_descriptors_per_cycle>=1.0" scripts/queue_depth_bench.sh

# Stages and checks kept in their own files
include $(wildcard mk/*.mk)

# Clock tree, routing and fill, each from the previous stage's database.
# The tree starts from the stitched database once the stitching stage exists.
CTS_FROM := $(if $(wildcard flow/stitch.tcl),stitch,place)
export CTS_FROM
export SRAM_CLOCK := early
PYTHON_EXE ?= python3
export MACROS
export STDCELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

.PHONY: groute gds eco

cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.gds
gds: $(BUILD)/final.gds

$(BUILD)/cts.odb: $(BUILD)/$(CTS_FROM).odb flow/cts.tcl flow/clock_report.tcl flow/clock_fanout.tcl \
		flow/port_skew.tcl flow/clock_spread.tcl
$(BUILD)/groute.odb: $(BUILD)/cts.odb flow/groute.tcl flow/clock_spread.tcl
$(BUILD)/route_detailed.odb: $(BUILD)/groute.odb flow/route_detailed.tcl
$(BUILD)/route.odb: $(BUILD)/route_detailed.odb flow/route.tcl
$(BUILD)/final.odb: $(BUILD)/route.odb flow/final.tcl flow/clock_report.tcl

$(BUILD)/%.gds: $(BUILD)/%.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(BUILD)/$*.def $@ $(TOP) > $(LOGS)/$*_stream.log \
		|| { tail -n 20 $(LOGS)/$*_stream.log; exit 1; }
	@tail -n 1 $(LOGS)/$*_stream.log

# Setup, hold and electrical fixes on the routed design, routed again where they touch it, written as
# the final database of a build of its own (ECO_BUILD). It times on an extraction of the routed
# database, which equals sign-off's, or on a sign-off run's parasitics if ECO_SPEF_DIR names them.
ECO_BUILD ?= $(BUILD)/eco
ECO_SPEF_DIR ?=

# Hold patch on the ECO build's routed database, as a build of its own (HOLD_BUILD): a delay cell ahead of each
# endpoint under 0.02 ns of hold on the ECO build's extraction, or the database copied unchanged
HOLD_BUILD ?= $(ECO_BUILD)/hold
.PHONY: hold
hold: $(HOLD_BUILD)/final.gds
$(HOLD_BUILD)/final.odb: $(ECO_BUILD)/final.odb flow/eco_hold.tcl flow/port_skew.tcl flow/clock_report.tcl flow/common.tcl
	@mkdir -p $(HOLD_BUILD)/logs
	ln -sf $(BUILD)/synth.v $(HOLD_BUILD)/synth.v
	cd $(DESIGN_ROOT) && HOLD_FROM=$(ECO_BUILD)/final.odb HOLD_SPEF_DIR=$(ECO_BUILD) RESULTS=$(HOLD_BUILD) \
		REPORTS=$(HOLD_BUILD)/reports $(OPENROAD) -log $(HOLD_BUILD)/logs/hold.log $(FLOW_DIR)/eco_hold.tcl \
		> $(HOLD_BUILD)/logs/hold.out 2> $(HOLD_BUILD)/logs/hold.err \
		|| { tail -n 20 $(HOLD_BUILD)/logs/hold.log; tail -n 5 $(HOLD_BUILD)/logs/hold.out; cat $(HOLD_BUILD)/logs/hold.err; exit 1; }
$(HOLD_BUILD)/final.gds: $(HOLD_BUILD)/final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(HOLD_BUILD)/final.def $@ $(TOP) > $(HOLD_BUILD)/logs/final_stream.log \
		|| { tail -n 20 $(HOLD_BUILD)/logs/final_stream.log; exit 1; }
	@tail -n 1 $(HOLD_BUILD)/logs/final_stream.log

# Whole sign-off, both modes and every corner, on the final database and GDS of the hold patch build unless
# SIGNOFF_BUILD names another
SIGNOFF_OUT ?= build/signoff/$(TOP)
# (SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv)
SIGNOFF_BUILD ?= $(HOLD_BUILD)
SIGNOFF_FLAGS ?=
signoff: $(SIGNOFF_BUILD)/final.gds
	signoff run signoff/$(TOP).toml -j $(THREADS) -D build=$(patsubst $(CURDIR)/%,%,$(SIGNOFF_BUILD)) \
		--out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

eco: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.odb: $(BUILD)/final.odb flow/eco.tcl flow/port_skew.tcl flow/clock_report.tcl flow/extract.tcl \
		flow/clock_fanout.tcl flow/clock_roots.tcl flow/common.tcl
	@mkdir -p $(ECO_BUILD)/logs
	ln -sf $(BUILD)/synth.v $(ECO_BUILD)/synth.v
	cd $(DESIGN_ROOT) && ROOTS_FROM=$(BUILD)/final.odb RESULTS=$(ECO_BUILD) REPORTS=$(ECO_BUILD)/reports \
		$(OPENROAD) -log $(ECO_BUILD)/logs/roots.log $(FLOW_DIR)/clock_roots.tcl > $(ECO_BUILD)/logs/roots.out \
		2> $(ECO_BUILD)/logs/roots.err \
		|| { tail -n 20 $(ECO_BUILD)/logs/roots.log; cat $(ECO_BUILD)/logs/roots.err; exit 1; }
	if [ -z "$(ECO_SPEF_DIR)" ]; then \
		cd $(DESIGN_ROOT) && EXTRACT_ODB=$(ECO_BUILD)/roots.odb EXTRACT_SPEF=$(ECO_BUILD)/parasitics/routed.spef \
			RESULTS=$(ECO_BUILD) REPORTS=$(ECO_BUILD)/reports $(OPENROAD) -log $(ECO_BUILD)/logs/extract.log \
			$(FLOW_DIR)/extract.tcl > $(ECO_BUILD)/logs/extract.out 2>&1 \
			|| { tail -n 20 $(ECO_BUILD)/logs/extract.log; exit 1; }; \
	fi
	cd $(DESIGN_ROOT) && ECO_FROM=$(ECO_BUILD)/roots.odb RESULTS=$(ECO_BUILD) REPORTS=$(ECO_BUILD)/reports \
		ECO_SPEF_DIR=$(or $(ECO_SPEF_DIR),$(ECO_BUILD)/parasitics) \
		$(OPENROAD) -log $(ECO_BUILD)/logs/eco.log $(FLOW_DIR)/eco.tcl > $(ECO_BUILD)/logs/eco.out 2> $(ECO_BUILD)/logs/eco.err \
		|| { tail -n 20 $(ECO_BUILD)/logs/eco.log; tail -n 5 $(ECO_BUILD)/logs/eco.out; cat $(ECO_BUILD)/logs/eco.err; exit 1; }
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(ECO_BUILD)/final.def $@ $(TOP) > $(ECO_BUILD)/logs/final_stream.log \
		|| { tail -n 20 $(ECO_BUILD)/logs/final_stream.log; exit 1; }
	@tail -n 1 $(ECO_BUILD)/logs/final_stream.log

# The layout picture doc/layout.png, drawn from a database of this build (the final one unless
# PICTURE_ODB names another)
PICTURE_ODB ?= $(BUILD)/final.odb
.PHONY: picture
picture:
	@mkdir -p $(BUILD)/picture
	ODB=$(PICTURE_ODB) DEF=$(BUILD)/picture/layout.def $(OPENROAD) scripts/write_netlist.tcl > $(BUILD)/picture/write_def.log
	$(PYTHON_EXE) flow/stream.py $(BUILD)/picture/layout.def $(BUILD)/picture/layout.gds $(TOP) > $(BUILD)/picture/stream.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/picture/layout.gds doc/layout.png 800

clean-flow:
	rm -rf $(BUILD)
