# amaranth-dmr implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include flow/Makefile.inc

export DESIGN_TOP BUILD_DIR THREADS TECH_LEF CELL_LEF SLOW_LIB FAST_LIB MACROS MACRO_LEFS
export MACRO_SLOW_LIBS MACRO_FAST_LIBS RC_SCRIPT RC_SLOW_FACTOR RC_FAST_FACTOR REPAIR_DONT_USE SDC_FILE RTL_FILES RTL_DEFINES
export SYNTH_LIBERTY CLOCK_PERIOD_PS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF DONT_USE_CELLS
export TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN PLACE_SITE ROOT_BUFFER
export MACRO_HALO MACRO_PIN_HALO MACRO_CHANNEL LUT_PIN_CHANNEL LUT_BANK_X RING_CORNER PIN_LAYER_H PIN_LAYER_V
export PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_TM1_WIDTH PDN_TM1_PITCH
export SCAN_CHAINS SCAN_CHAINS_PIX SCAN_ENABLE SCAN_OUT_BUFFER ASYNC_INPUTS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SETUP_MARGIN LUT_CHANNEL_CELLS
export CTS_BUFFERS CTS_TREE_BUFFER CTS_CLUSTER_SIZE CTS_BUFFER_DISTANCE CTS_TRUNK_BUFFER CTS_TRUNK_SPACING
export CTS_MACRO_BUFFER CTS_MACRO_LEAD CTS_MACRO_REACH CLOCK_MIN_ROUTING_LAYER CLOCK_MAX_ROUTING_LAYER HOLD_MARGIN
export CTS_GATE_CLUSTER_DIAMETER CTS_GATE_SPAN CTS_SKEW_TARGET CTS_DELAY_BUFFER CTS_LONG_NET CTS_LONG_NET_BUFFER REPAIR_MAX_WIRE_LENGTH REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
export CTS_SETUP_MARGIN DRT_HOLD_LIMIT ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export GRT_SETUP_MARGIN GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_RATIO_MARGIN ANTENNA_GDS_MARGIN
export DRT_END_ITERATION DRT_SETUP_LIMIT FILL_CELLS RCX_RULES

# abc hangs when TMPDIR is long
export TMPDIR := /tmp

KEY_DIR    := $(BUILD_DIR)/keys
LOG_DIR    := $(BUILD_DIR)/logs
SYNTH_DIR  := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
PLACED_ODB := $(BUILD_DIR)/odb/3_3_detail_place.odb
export SYNTH_DIR SYNTH_NETLIST

# A stage's key hashes the content of its files and the settings it reads,
# and its stamp carries the key in its name, so restored dates never matter.
key = $(shell { cat /dev/null $(1); printf '%s\n' '$(2)'; } | sha256sum | cut -c1-16)
stamp = $(KEY_DIR)/$(1).$(2)
# Forget a stamp whose output is gone
forget = $(if $(wildcard $(2)),,$(shell rm -f $(KEY_DIR)/$(1).*))

COMMON_TCL := flow/openroad/common.tcl flow/openroad/plan.tcl $(SDC_FILE) $(RC_SCRIPT)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# Run one OpenROAD stage and stamp it
define openroad_stage
	@mkdir -p $(KEY_DIR) $(LOG_DIR) $(BUILD_DIR)/odb $(BUILD_DIR)/reports
	@echo "[flow] $(1): started"
	@THREADS=$(or $(3),$(THREADS)) openroad -no_init -no_splash -exit -threads $(or $(3),$(THREADS)) flow/openroad/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; echo "[flow] $(1): FAILED, see $(LOG_DIR)/$(1).log"; exit 1; }
	@grep -E '^\[flow\]' $(LOG_DIR)/$(1).log || true
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LOG_DIR)/$(1).log || { echo "[flow] $(1): FAILED, a constraint matches nothing"; exit 1; }
	@rm -f $(KEY_DIR)/$(1).*
	@touch $(2)
	@echo "[flow] $(1): done"
endef

# Synthesis
SYNTH_FILES := $(RTL_FILES) flow/yosys/synth.tcl $(ABC_SCRIPT) $(SYNTH_LIBERTY) $(MACRO_SLOW_LIBS)
SYNTH_KEY := $(call key,$(SYNTH_FILES),$(RTL_FILES) $(RTL_DEFINES) $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF))
SYNTH_DONE := $(call stamp,synth,$(SYNTH_KEY))
$(call forget,synth,$(SYNTH_NETLIST))

$(SYNTH_DONE):
	@mkdir -p $(KEY_DIR) $(LOG_DIR) $(SYNTH_DIR)
	@test -n "$(RTL_FILES)" || { echo "[flow] synth: no RTL files found from $(DESIGN_JSON)"; exit 1; }
	@echo "[flow] synth: started$(if $(RTL_DEFINES), with $(RTL_DEFINES))"
	@yosys -c flow/yosys/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -30 $(LOG_DIR)/synth.log; echo "[flow] synth: FAILED, see $(LOG_DIR)/synth.log"; exit 1; }
	@python3 flow/scripts/cell_count.py $(SYNTH_DIR)/stat.json $(SYNTH_DIR)/cells.txt
	@rm -f $(KEY_DIR)/synth.*
	@touch $@
	@echo "[flow] synth: done"

.PHONY: synth
synth: $(SYNTH_DONE)
	@cat $(SYNTH_DIR)/cells.txt

# Floorplan
FLOORPLAN_KEY := $(call key,flow/openroad/floorplan.tcl $(COMMON_TCL),$(SYNTH_KEY) $(THREADS) $(RC_SLOW_FACTOR) $(RC_FAST_FACTOR) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
FLOORPLAN_DONE := $(call stamp,floorplan,$(FLOORPLAN_KEY))
$(call forget,floorplan,$(BUILD_DIR)/odb/2_1_floorplan.odb)

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	$(call openroad_stage,floorplan,$@)

# Macros, halos, channel blockages and pins
MACROS_KEY := $(call key,flow/openroad/macro_place.tcl $(COMMON_TCL),$(FLOORPLAN_KEY) $(MACRO_HALO) $(MACRO_PIN_HALO) $(MACRO_CHANNEL) $(LUT_PIN_CHANNEL) $(LUT_BANK_X) $(RING_CORNER) $(PIN_LAYER_H) $(PIN_LAYER_V))
MACROS_DONE := $(call stamp,macro_place,$(MACROS_KEY))
$(call forget,macro_place,$(BUILD_DIR)/odb/2_2_macro_place.odb)

$(MACROS_DONE): | $(FLOORPLAN_DONE)
	$(call openroad_stage,macro_place,$@)

# Scan flops, before the power grid
SCAN_KEY := $(call key,flow/openroad/scan_replace.tcl $(COMMON_TCL),$(MACROS_KEY))
SCAN_DONE := $(call stamp,scan_replace,$(SCAN_KEY))
$(call forget,scan_replace,$(BUILD_DIR)/odb/2_3_scan_replace.odb)

$(SCAN_DONE): | $(MACROS_DONE)
	$(call openroad_stage,scan_replace,$@)

# Power grid
PDN_KEY := $(call key,flow/openroad/pdn.tcl $(COMMON_TCL),$(SCAN_KEY) $(PDN_RAIL_WIDTH) $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH))
PDN_DONE := $(call stamp,pdn,$(PDN_KEY))
$(call forget,pdn,$(BUILD_DIR)/odb/2_4_pdn.odb)

$(PDN_DONE): | $(SCAN_DONE)
	$(call openroad_stage,pdn,$@)

# Global placement and scan stitching
GPL_KEY := $(call key,flow/openroad/global_place.tcl flow/openroad/scan_stitch.tcl $(COMMON_TCL),$(PDN_KEY) $(PLACE_DENSITY) $(LUT_CHANNEL_CELLS) $(SCAN_CHAINS) $(SCAN_CHAINS_PIX) $(SCAN_ENABLE) $(SCAN_OUT_BUFFER))
GPL_DONE := $(call stamp,global_place,$(GPL_KEY))
$(call forget,global_place,$(BUILD_DIR)/odb/3_1_global_place.odb)

$(GPL_DONE): | $(PDN_DONE)
	$(call openroad_stage,global_place,$@)

# Electrical and timing repair
REPAIR_KEY := $(call key,flow/openroad/repair.tcl $(COMMON_TCL),$(GPL_KEY) $(REPAIR_DONT_USE) $(REPAIR_MAX_WIRE_LENGTH) $(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN) $(SETUP_MARGIN))
REPAIR_DONE := $(call stamp,repair,$(REPAIR_KEY))
$(call forget,repair,$(BUILD_DIR)/odb/3_2_repair.odb)

$(REPAIR_DONE): | $(GPL_DONE)
	$(call openroad_stage,repair,$@)

# Detailed placement
DPL_KEY := $(call key,flow/openroad/detail_place.tcl $(COMMON_TCL),$(REPAIR_KEY))
DPL_DONE := $(call stamp,detail_place,$(DPL_KEY))
$(call forget,detail_place,$(PLACED_ODB))

$(DPL_DONE): | $(REPAIR_DONE)
	$(call openroad_stage,detail_place,$@)

.PHONY: floorplan macro_place scan_replace pdn global_place repair detail_place place
floorplan: $(FLOORPLAN_DONE)
macro_place: $(MACROS_DONE)
scan_replace: $(SCAN_DONE)
pdn: $(PDN_DONE)
global_place: $(GPL_DONE)
repair: $(REPAIR_DONE)
detail_place: $(DPL_DONE)
place: $(DPL_DONE)

# Clock tree, with the trunk and the SRAM clock branches
CTS_KEY := $(call key,flow/openroad/cts.tcl flow/openroad/clock.tcl $(COMMON_TCL),$(DPL_KEY) $(DONT_USE_CELLS) $(ROOT_BUFFER) $(MACRO_HALO) $(CTS_BUFFERS) $(CTS_TREE_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_BUFFER_DISTANCE) $(CTS_TRUNK_BUFFER) $(CTS_TRUNK_SPACING) $(CTS_MACRO_BUFFER) $(CTS_MACRO_LEAD) $(CTS_MACRO_REACH) $(CLOCK_MIN_ROUTING_LAYER) $(CLOCK_MAX_ROUTING_LAYER) $(CTS_GATE_CLUSTER_DIAMETER) $(CTS_GATE_SPAN) $(CTS_SKEW_TARGET) $(CTS_DELAY_BUFFER) $(CTS_LONG_NET) $(CTS_LONG_NET_BUFFER))
CTS_DONE := $(call stamp,cts,$(CTS_KEY))
$(call forget,cts,$(BUILD_DIR)/odb/4_1_cts.odb)

$(CTS_DONE): | $(DPL_DONE)
	$(call openroad_stage,cts,$@)

# Setup and hold repair with the tree
CTS_REPAIR_KEY := $(call key,flow/openroad/cts_repair.tcl flow/openroad/clock.tcl $(COMMON_TCL),$(CTS_KEY) $(SETUP_MARGIN) $(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(REPAIR_MAX_WIRE_LENGTH) $(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN))
CTS_REPAIR_DONE := $(call stamp,cts_repair,$(CTS_REPAIR_KEY))
$(call forget,cts_repair,$(BUILD_DIR)/odb/4_2_cts_repair.odb)

$(CTS_REPAIR_DONE): | $(CTS_DONE)
	$(call openroad_stage,cts_repair,$@)

# Global route, repair on its wires, and antenna repair
GRT_KEY := $(call key,flow/openroad/global_route.tcl flow/openroad/clock.tcl flow/openroad/route.tcl $(COMMON_TCL),$(CTS_REPAIR_KEY) $(GRT_SETUP_MARGIN) $(GRT_LAYER_ADJUSTMENTS) $(GRT_CONGESTION_ITERATIONS) $(ANTENNA_DIODE) $(ANTENNA_ITERATIONS) $(ANTENNA_RATIO_MARGIN))
GRT_DONE := $(call stamp,global_route,$(GRT_KEY))
$(call forget,global_route,$(BUILD_DIR)/odb/5_1_global_route.odb)

$(GRT_DONE): | $(CTS_REPAIR_DONE)
	$(call openroad_stage,global_route,$@)

# Detailed route
DRT_KEY := $(call key,flow/openroad/detail_route.tcl flow/openroad/mode_timing.tcl flow/openroad/clock.tcl flow/openroad/route.tcl $(COMMON_TCL),$(GRT_KEY) $(ROUTE_THREADS) $(DRT_END_ITERATION) $(DRT_SETUP_LIMIT) $(DRT_HOLD_LIMIT))
DRT_DONE := $(call stamp,detail_route,$(DRT_KEY))
$(call forget,detail_route,$(BUILD_DIR)/odb/5_2_detail_route.odb)

$(DRT_DONE): | $(GRT_DONE)
	$(call openroad_stage,detail_route,$@,$(ROUTE_THREADS))

# Timing ECO on the extracted wires of the routed design
ECO_KEY := $(call key,flow/openroad/eco.tcl flow/openroad/extract.tcl flow/openroad/clock.tcl flow/openroad/route.tcl $(COMMON_TCL) $(RCX_RULES),$(DRT_KEY) $(ROUTE_THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ANTENNA_GDS_MARGIN) $(CTS_MACRO_LEAD) $(CTS_MACRO_REACH))
ECO_DONE := $(call stamp,eco,$(ECO_KEY))
$(call forget,eco,$(BUILD_DIR)/odb/5_3_eco.odb)

$(ECO_DONE): | $(DRT_DONE)
	$(call openroad_stage,eco,$@,$(ROUTE_THREADS))

# Filler cells, final database, DEF, netlist and extracted timing
FINAL_DIR := $(BUILD_DIR)/final
FINAL_ODB := $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_KEY := $(call key,flow/openroad/final.tcl flow/openroad/clock.tcl $(COMMON_TCL) $(RCX_RULES),$(ECO_KEY) $(FILL_CELLS))
FINAL_DONE := $(call stamp,final,$(FINAL_KEY))
$(call forget,final,$(FINAL_ODB))

$(FINAL_DONE): | $(ECO_DONE)
	$(call openroad_stage,final,$@)

# GDS, streamed by KLayout from the final DEF
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_TOP).gds
GDS_KEY := $(call key,flow/scripts/stream_gds.py $(KLAYOUT_TECH) $(KLAYOUT_MAP) $(GDS_FILES) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(FINAL_KEY) $(GDS_ALLOW_EMPTY))
GDS_DONE := $(call stamp,gds,$(GDS_KEY))
$(call forget,gds,$(FINAL_GDS))

$(GDS_DONE): | $(FINAL_DONE)
	@echo "[flow] gds: started"
	@rm -f $(FINAL_GDS)
	@klayout -zz -r flow/scripts/stream_gds.py -rd tech_file=$(KLAYOUT_TECH) -rd layer_map=$(KLAYOUT_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd def_file=$(FINAL_DIR)/$(DESIGN_TOP).def \
	  -rd gds_files="$(GDS_FILES)" -rd top=$(DESIGN_TOP) -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd gds=$(FINAL_GDS) \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; echo "[flow] gds: FAILED, see $(LOG_DIR)/gds.log"; exit 1; }
	@grep '^\[flow\]' $(LOG_DIR)/gds.log
	@rm -f $(KEY_DIR)/gds.*
	@touch $@
	@echo "[flow] gds: done"

.PHONY: cts cts_repair global_route detail_route eco fill final gds route
cts: $(CTS_DONE)
cts_repair: $(CTS_REPAIR_DONE)
global_route: $(GRT_DONE)
detail_route: $(DRT_DONE)
eco: $(ECO_DONE)
fill: $(FINAL_DONE)
final: $(FINAL_DONE)
gds: $(GDS_DONE)
route: $(GDS_DONE)

# Hand-off views: GDS, abstract, netlist, parasitics, constraints by mode and
# a timing model for each corner, written one corner a session
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
.PHONY: views
views: $(GDS_DONE)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  echo "[views] $$corner: started"; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_ODB=$(FINAL_ODB) VIEW_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).$$corner.spef \
	    TYP_LIB=$(TYP_LIB) SRAM_DIR=$(SRAM_DIR) $(OPENROAD) flow/openroad/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/views_$$corner.log; echo "[views] $$corner: FAILED"; exit 1; }; \
	  grep '^\[views\]' $(LOG_DIR)/views_$$corner.log; \
	done
	@cp $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).*.spef $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)

# The views read as the chip will and checked against the routed block. The
# targets build nothing, so run make views first.
VIEWS_WORK ?= $(BUILD_DIR)/check_views
CHECK_VIEWS_ENV := FINAL_ODB=$(FINAL_ODB) FINAL_DIR=$(FINAL_DIR) TYP_LIB=$(TYP_LIB) SRAM_DIR=$(SRAM_DIR)
.PHONY: check-views check-views-selftest
check-views:
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) $(CHECK_VIEWS_ENV) tclsh flow/scripts/check_views.tcl

# Each edit in tests/cases/views_* must fail the check in its own section
check-views-selftest:
	@$(CHECK_VIEWS_ENV) flow/scripts/check_views_selftest.sh $(VIEWS_DIR) $(VIEWS_WORK)/selftest tests/cases

# Supply feed points of the IR-drop check, written into the sign-off
# configuration from the power grid's TopMetal1 straps
CHIP_STRAP_PITCH := 151.2
.PHONY: power-sources
power-sources: $(PDN_DONE)
	@CHIP_STRAP_PITCH=$(CHIP_STRAP_PITCH) POWER_ODB=$(BUILD_DIR)/odb/2_4_pdn.odb POWER_SOURCES=$(BUILD_DIR)/power_sources.toml \
	  $(OPENROAD) flow/scripts/power_sources.tcl > $(LOG_DIR)/power_sources.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/power_sources.log; exit 1; }
	@grep '^\[power\]' $(LOG_DIR)/power_sources.log
	@sed -i -e '/^# power sources begin$$/,/^# power sources end$$/{//!d}' \
	  -e '/^# power sources begin$$/r $(BUILD_DIR)/power_sources.toml' signoff/amaranth_dmr.toml

# The committed feed points must match the power grid as built
.PHONY: power-sources-check
power-sources-check: $(PDN_DONE)
	@CHIP_STRAP_PITCH=$(CHIP_STRAP_PITCH) POWER_ODB=$(BUILD_DIR)/odb/2_4_pdn.odb POWER_SOURCES=$(BUILD_DIR)/power_sources.toml \
	  $(OPENROAD) flow/scripts/power_sources.tcl > $(LOG_DIR)/power_sources.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/power_sources.log; exit 1; }
	@sed -n '/^# power sources begin$$/,/^# power sources end$$/{//!p}' signoff/amaranth_dmr.toml > $(BUILD_DIR)/power_sources.committed
	@if cmp -s $(BUILD_DIR)/power_sources.toml $(BUILD_DIR)/power_sources.committed; then \
	  echo "[power] feed points in signoff/amaranth_dmr.toml match the power grid"; \
	else \
	  echo "[power] FAIL: feed points in signoff/amaranth_dmr.toml are stale, run make power-sources"; exit 1; \
	fi

# Clock insertion delay and skew, one corner a session
CLOCK_REPORT_ODB ?= $(FINAL_ODB)
CLOCK_REPORT_DEPS := $(if $(filter $(FINAL_ODB),$(CLOCK_REPORT_ODB)),$(FINAL_DONE))
CLOCK_REPORT := $(OPENROAD) flow/scripts/clock_report.tcl
CLOCK_REPORT_TAG ?= routed

.PHONY: clock-report clock-report-global clock-report-selftest
clock-report: $(CLOCK_REPORT_DEPS)
	@status=0; \
	for corner in slow fast; do \
	  CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_CORNER=$$corner CLOCK_INSERTION_CAP=$(CLOCK_INSERTION_CAP) \
	    CLOCK_SKEW_CAP=$(CLOCK_SKEW_CAP) CLOCK_LEAD_TOLERANCE=$(CLOCK_LEAD_TOLERANCE) CLOCK_REPORT_TAG=$(CLOCK_REPORT_TAG) \
	    $(CLOCK_REPORT) > $(LOG_DIR)/clock_report_$(CLOCK_REPORT_TAG)_$$corner.log 2>&1 || status=1; \
	  grep '^\[clock\]' $(LOG_DIR)/clock_report_$(CLOCK_REPORT_TAG)_$$corner.log || tail -20 $(LOG_DIR)/clock_report_$(CLOCK_REPORT_TAG)_$$corner.log; \
	done; \
	exit $$status

# The same report on the global routes, to judge the tree before detailed
# routing
clock-report-global: $(GRT_DONE)
	@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(BUILD_DIR)/odb/5_1_global_route.odb CLOCK_REPORT_TAG=global

# The report must fail with an insertion cap below the measured figure
clock-report-selftest: $(CLOCK_REPORT_DEPS)
	@CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_TAG=selftest CLOCK_REPORT_CORNER=slow CLOCK_INSERTION_CAP=0.5 CLOCK_SKEW_CAP=$(CLOCK_SKEW_CAP) \
	  CLOCK_LEAD_TOLERANCE=$(CLOCK_LEAD_TOLERANCE) \
	  $(CLOCK_REPORT) > $(LOG_DIR)/clock_report_selftest.log 2>&1 && status=0 || status=$$?; \
	grep '^\[clock\]' $(LOG_DIR)/clock_report_selftest.log || true; \
	if [ $$status -ne 0 ] && grep -q '^\[clock\] FAIL' $(LOG_DIR)/clock_report_selftest.log; then \
	  echo "[clock] selftest: a 0.5 ns insertion cap fails, as it must"; \
	else echo "[clock] selftest: the report passed a 0.5 ns insertion cap"; exit 1; fi

# Clock network power at typical, by class of cell. On the routed block it
# sums sign-off's own power table, so run it after sign-off. On the global
# routes it estimates with OpenSTA at the clocks' own activity.
CLOCK_POWER_LIMIT_MW := 15
CLOCK_POWER_INSTANCES ?= $(SIGNOFF_OUT)/amaranth_dmr/power/instances.tsv
CLOCK_POWER_ODB ?= $(FINAL_ODB)
CLOCK_POWER_SPEF ?= $(FINAL_DIR)/$(DESIGN_TOP).typ.spef
CLOCK_POWER_DUTY ?= $(BUILD_DIR)/gate_duty/gate_duty.tsv
CLOCK_POWER_TAG ?= routed
CLOCK_POWER_ESTIMATE ?=
CLOCK_POWER_DEPS := $(if $(filter $(FINAL_ODB),$(CLOCK_POWER_ODB)),$(FINAL_DONE))
CLOCK_POWER_ENV = CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) CLOCK_POWER_DUTY=$(CLOCK_POWER_DUTY) \
  CLOCK_POWER_ESTIMATE=$(CLOCK_POWER_ESTIMATE) \
  CLOCK_POWER_INSTANCES=$(CLOCK_POWER_INSTANCES) \
  CLOCK_POWER_LIMIT_MW=$(CLOCK_POWER_LIMIT_MW) TYP_LIB=$(TYP_LIB) SRAM_DIR=$(SRAM_DIR)

.PHONY: clock-power clock-power-global clock-power-tree clock-power-selftest
clock-power: $(CLOCK_POWER_DEPS)
	@$(MAKE) --no-print-directory gate-duty
	@mkdir -p $(LOG_DIR)
	@$(CLOCK_POWER_ENV) CLOCK_POWER_DIR=$(BUILD_DIR)/clock_power/$(CLOCK_POWER_TAG) $(OPENROAD) flow/scripts/clock_power.tcl \
	  > $(LOG_DIR)/clock_power_$(CLOCK_POWER_TAG).log 2>&1 && status=0 || status=$$?; \
	grep '^\[power\]' $(LOG_DIR)/clock_power_$(CLOCK_POWER_TAG).log || tail -20 $(LOG_DIR)/clock_power_$(CLOCK_POWER_TAG).log; \
	exit $$status

# The same on the global routes, to judge the tree before detailed routing
clock-power-global: $(GRT_DONE)
	@$(MAKE) --no-print-directory clock-power CLOCK_POWER_ODB=$(BUILD_DIR)/odb/5_1_global_route.odb CLOCK_POWER_SPEF= \
	  CLOCK_POWER_INSTANCES= CLOCK_POWER_TAG=global

# The same on the tree stage's placement estimate, to compare trees before
# routing them
clock-power-tree: $(CTS_REPAIR_DONE)
	@$(MAKE) --no-print-directory clock-power CLOCK_POWER_ODB=$(BUILD_DIR)/odb/4_2_cts_repair.odb CLOCK_POWER_SPEF= \
	  CLOCK_POWER_INSTANCES= CLOCK_POWER_TAG=tree CLOCK_POWER_ESTIMATE=placement

# Routed clock wire by class, on make clock-power's table of the same block
CLOCK_WIRE_ODB ?= $(FINAL_ODB)
CLOCK_WIRE_CELLS ?= $(BUILD_DIR)/clock_power/routed/clock_power_cells.tsv

.PHONY: clock-wire
clock-wire:
	@CLOCK_WIRE_ODB=$(CLOCK_WIRE_ODB) CLOCK_WIRE_CELLS=$(CLOCK_WIRE_CELLS) \
	  openroad -python -no_init -no_splash -exit flow/scripts/clock_wire.py

# The report must fail when the gate activity is missing
clock-power-selftest: $(CLOCK_POWER_DEPS)
	@mkdir -p $(BUILD_DIR)/clock_power/selftest
	@printf 'gate\tclock\tcycles\topen\tshare\n' > $(BUILD_DIR)/clock_power/selftest/no_gates.tsv
	@$(CLOCK_POWER_ENV) CLOCK_POWER_DUTY=$(BUILD_DIR)/clock_power/selftest/no_gates.tsv CLOCK_POWER_DIR=$(BUILD_DIR)/clock_power/selftest \
	  $(OPENROAD) flow/scripts/clock_power.tcl > $(LOG_DIR)/clock_power_selftest.log 2>&1 && status=0 || status=$$?; \
	grep '^\[power\]' $(LOG_DIR)/clock_power_selftest.log || true; \
	if [ $$status -ne 0 ] && grep -q '^\[power\] FAIL: no clock gate' $(LOG_DIR)/clock_power_selftest.log; then \
	  echo "[power] selftest: a gate activity table without gates fails, as it must"; \
	else echo "[power] selftest: the report ran without gate activity"; exit 1; fi

# Clock gate duty on the workload
GATE_DUTY_DIR := $(BUILD_DIR)/gate_duty
GATE_DUTY_NETLIST ?= $(SYNTH_NETLIST)
GATE_DUTY_RUN ?= +test=workload
GATE_DUTY := python3 flow/scripts/gate_duty.py --design $(DESIGN_JSON) --liberty $(SLOW_LIB) --model $(GATE_DUTY_DIR)/model

.PHONY: gate-duty gate-duty-selftest
gate-duty: $(SYNTH_DONE)
	@$(GATE_DUTY) --netlist $(GATE_DUTY_NETLIST) --run '$(GATE_DUTY_RUN)' --out $(GATE_DUTY_DIR)

# Gate duty on bad inputs
gate-duty-selftest: $(SYNTH_DONE)
	@mkdir -p $(GATE_DUTY_DIR)/selftest
	@for file in tests/cases/gate_duty_*; do \
	  netlist=$(GATE_DUTY_NETLIST); run='$(GATE_DUTY_RUN)'; \
	  case $$file in \
	    *.v) netlist=$$file; expected='holds no';; \
	    *.args) run=$$(grep -v '^#' $$file); expected='did not pass';; \
	  esac; \
	  log=$(GATE_DUTY_DIR)/selftest/$$(basename $$file).log; \
	  $(GATE_DUTY) --netlist $$netlist --run "$$run" --out $(GATE_DUTY_DIR)/selftest > $$log 2>&1 && status=0 || status=$$?; \
	  grep '^\[clock\] gate duty: FAIL' $$log || true; \
	  if [ $$status -ne 0 ] && grep -q "^\[clock\] gate duty: FAIL, .*$$expected" $$log; then \
	    echo "[clock] selftest: $$file fails, as it must"; \
	  else echo "[clock] selftest: $$file did not fail the gate duty"; exit 1; fi; \
	done

# Early sign-off on the placed design
.PHONY: early
early: $(DPL_DONE)
	signoff run signoff/amaranth_dmr.toml --early $(PLACED_ODB) --out build/signoff_early

# Bench on the RTL, and with mutants and coverage, as sign-off runs it
.PHONY: bench bench-mutants test-planes6
bench:
	signoff run signoff/amaranth_dmr.toml --only lock,design,bench --out build/signoff_bench

bench-mutants:
	signoff run signoff/amaranth_dmr.toml --only lock,design,bench,mutants,coverage --out build/signoff_mutants

# Workload throughput with six gray planes, the widest grid point
test-planes6:
	signoff run signoff/amaranth_dmr.toml --only design,bench -D design_json=designs/amaranth_dmr_planes6.json \
	  --out build/signoff_planes6

# Floorplan and scan targets
CHECK_ODB ?= $(PLACED_ODB)
CHECK_FLOORPLAN := $(OPENROAD) flow/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(DPL_DONE)
	@CHECK_ODB=$(CHECK_ODB) CHECK_CASE= $(CHECK_FLOORPLAN) 2>&1 | tee $(LOG_DIR)/check_floorplan.log | grep -E '^(\[check\]|  )' ; \
	  grep -q '^\[check\] PASS' $(LOG_DIR)/check_floorplan.log

check-floorplan-selftest: $(DPL_DONE)
	@flow/scripts/check_floorplan_selftest.sh $(CHECK_ODB) tests/cases

# Layout picture
PICTURE_PNG ?= $(BUILD_DIR)/reports/placed.png
.PHONY: picture
picture: $(DPL_DONE)
	@rm -f $(PICTURE_PNG)
	@PICTURE_ODB=$(PLACED_ODB) PICTURE_SHAPES=$(BUILD_DIR)/reports/placed_shapes.txt \
	  $(OPENROAD) flow/scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@klayout -zz -r flow/scripts/picture.py -rd shapes=$(BUILD_DIR)/reports/placed_shapes.txt \
	  -rd png=$(PICTURE_PNG) -rd width=1200 2>&1 | tee -a $(LOG_DIR)/picture.log | grep '^\[flow\]'
	@test -s $(PICTURE_PNG)

# The same picture of the clock tree on the placement
TREE_PICTURE_ODB ?= $(BUILD_DIR)/odb/4_2_cts_repair.odb
TREE_PICTURE_PNG ?= $(BUILD_DIR)/reports/tree.png
.PHONY: picture-tree
picture-tree: $(if $(filter $(BUILD_DIR)/odb/4_2_cts_repair.odb,$(TREE_PICTURE_ODB)),$(CTS_REPAIR_DONE))
	@rm -f $(TREE_PICTURE_PNG)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	@PICTURE_ODB=$(TREE_PICTURE_ODB) PICTURE_SHAPES=$(BUILD_DIR)/reports/tree_shapes.txt \
	  $(OPENROAD) flow/scripts/routed_picture.tcl > $(LOG_DIR)/picture_tree.log 2>&1 || { tail -20 $(LOG_DIR)/picture_tree.log; exit 1; }
	@klayout -zz -r flow/scripts/routed_picture.py -rd shapes=$(BUILD_DIR)/reports/tree_shapes.txt \
	  -rd png=$(TREE_PICTURE_PNG) -rd width=1200 2>&1 | tee -a $(LOG_DIR)/picture_tree.log | grep '^\[flow\]'
	@test -s $(TREE_PICTURE_PNG)

# Routed layout picture with the clock tree
ROUTED_PICTURE_PNG ?= $(BUILD_DIR)/reports/routed.png
.PHONY: picture-routed
picture-routed: $(FINAL_DONE)
	@rm -f $(ROUTED_PICTURE_PNG)
	@PICTURE_ODB=$(FINAL_ODB) PICTURE_SHAPES=$(BUILD_DIR)/reports/routed_shapes.txt \
	  $(OPENROAD) flow/scripts/routed_picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1 || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }
	@klayout -zz -r flow/scripts/routed_picture.py -rd shapes=$(BUILD_DIR)/reports/routed_shapes.txt \
	  -rd png=$(ROUTED_PICTURE_PNG) -rd width=1200 2>&1 | tee -a $(LOG_DIR)/picture_routed.log | grep '^\[flow\]'
	@test -s $(ROUTED_PICTURE_PNG)

# Drawn metal density of the GDS over its outline, layer by layer
.PHONY: metal-density
metal-density: $(GDS_DONE)
	@klayout -zz -r flow/scripts/metal_density.py -rd gds=$(FINAL_GDS) 2>&1 | tee $(LOG_DIR)/metal_density.log | grep '^\[density\]'
	@grep -q '^\[density\] TopMetal2' $(LOG_DIR)/metal_density.log

# Antenna ratios of the GDS with the SRAMs' own gates and wires, on a copy of
# the kit's deck that counts a diffusion only from the layer that joins it
ANTENNA_GDS_DIR := $(BUILD_DIR)/antenna_gds
ANTENNA_THREADS := 8
export ANTENNA_THREADS

.PHONY: antenna-gds antenna-gds-selftest
antenna-gds: $(GDS_DONE)
	@$(or $(PYTHON_EXE),python3) flow/scripts/antenna_gds.py $(FINAL_GDS) $(DESIGN_TOP) $(ANTENNA_GDS_DIR)

antenna-gds-selftest:
	@flow/scripts/antenna_gds_selftest.sh $(ANTENNA_GDS_DIR)/selftest

# Worst setup paths after detailed placement
PATHS_COUNT ?= 30
.PHONY: worst-paths
worst-paths: $(DPL_DONE)
	@PATHS_ODB=$(PLACED_ODB) PATHS_REPORT=$(BUILD_DIR)/reports/worst_paths.txt PATHS_COUNT=$(PATHS_COUNT) \
	  $(OPENROAD) flow/scripts/worst_paths.tcl > $(LOG_DIR)/worst_paths.log 2>&1 || { tail -20 $(LOG_DIR)/worst_paths.log; exit 1; }
	@cat $(BUILD_DIR)/reports/worst_paths.txt

# Unit map, placement by unit, clock gates and nets between lanes. Each
# reads the database named by its variable and builds a stage only for the
# build's own database. Results and logs go to MEASURE_DIR.
MEASURE_DIR ?= $(BUILD_DIR)/reports/measure
# A damaged database can crash OpenROAD into a hang, so every run is bounded
MEASURE_TIMEOUT := 1800
UNIT_MAP_ODB ?= $(PLACED_ODB)
UNIT_MAP_DEPS := $(if $(filter $(PLACED_ODB),$(UNIT_MAP_ODB)),$(DPL_DONE))
UNIT_MAP_TSV := $(MEASURE_DIR)/unit_map.tsv
UNIT_MAP_OUTLINE := $(MEASURE_DIR)/unit_outline.tsv
UNIT_PICTURE_PNG ?= $(MEASURE_DIR)/placement_by_unit.png
CLOCK_GATES_ODB ?= $(FINAL_ODB)
CLOCK_GATES_SPEF ?= $(FINAL_DIR)/$(DESIGN_TOP).typ.spef
CLOCK_GATES_DEPS := $(if $(filter $(FINAL_ODB),$(CLOCK_GATES_ODB)),$(FINAL_DONE))
CLOCK_GATES_ENV = CLOCK_GATES_ODB=$(CLOCK_GATES_ODB) CLOCK_GATES_SPEF=$(CLOCK_GATES_SPEF) CLOCK_GATES_DIR=$(MEASURE_DIR) \
  TYP_LIB=$(TYP_LIB) SRAM_DIR=$(SRAM_DIR)
MEASURE := timeout -k 30 $(MEASURE_TIMEOUT) $(OPENROAD)

# Run one measurement script, show its notes as they come, and fail with it
define measure
	@mkdir -p $(MEASURE_DIR)
	@$(2) $(MEASURE) flow/scripts/$(1).tcl 2>&1 | tee $(MEASURE_DIR)/$(1).log | grep --line-buffered '^\[$(3)\]' \
	  || { tail -5 $(MEASURE_DIR)/$(1).log; echo "[$(3)] FAIL: $(1).tcl stopped, see $(MEASURE_DIR)/$(1).log"; exit 1; }
endef

.PHONY: unit-map unit-picture clock-gates lane-crossings
unit-map: $(UNIT_MAP_DEPS)
	$(call measure,unit_map,UNIT_MAP_ODB=$(UNIT_MAP_ODB) UNIT_MAP_TSV=$(UNIT_MAP_TSV) UNIT_MAP_OUTLINE=$(UNIT_MAP_OUTLINE),units)

unit-picture: unit-map
	@rm -f $(UNIT_PICTURE_PNG)
	@klayout -zz -r flow/scripts/unit_picture.py -rd unit_map=$(UNIT_MAP_TSV) -rd outline=$(UNIT_MAP_OUTLINE) \
	  -rd png=$(UNIT_PICTURE_PNG) -rd width=1200 -rd title="$(UNIT_MAP_ODB)" 2>&1 | tee $(MEASURE_DIR)/unit_picture.log | grep '^\[units\]' \
	  || { tail -5 $(MEASURE_DIR)/unit_picture.log; echo "[units] FAIL: unit_picture.py stopped, see $(MEASURE_DIR)/unit_picture.log"; exit 1; }
	@test -s $(UNIT_PICTURE_PNG)

clock-gates: $(CLOCK_GATES_DEPS)
	$(call measure,clock_gates,$(CLOCK_GATES_ENV),gates)

lane-crossings: unit-map
	$(call measure,lane_crossings,UNIT_MAP_ODB=$(UNIT_MAP_ODB) UNIT_MAP_TSV=$(UNIT_MAP_TSV) LANE_CROSSINGS_DIR=$(MEASURE_DIR),lanes)

# Candidate sizes of the grid planes, synthesized side by side
GRAY_PLANE_CANDIDATES ?= 3 4 5 6
.PHONY: gray-planes
gray-planes:
	@status=0; pids=; \
	for planes in $(GRAY_PLANE_CANDIDATES); do \
	  $(MAKE) --no-print-directory synth GRAY_PLANES=$$planes BUILD_DIR=build/amaranth_dmr_planes$$planes \
	    > build/gray_planes_$$planes.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for planes in $(GRAY_PLANE_CANDIDATES); do \
	  printf 'GRAY_PLANES=%s ' $$planes; grep '^logic_cells' build/amaranth_dmr_planes$$planes/synth/cells.txt || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "[flow] gray-planes: a candidate failed, see build/gray_planes_*.log"; exit 1; }

# sky130 reference, synthesized only
.PHONY: synth-sky130 time-sky130
synth-sky130:
	@$(MAKE) --no-print-directory synth KIT=sky130hd

time-sky130: synth-sky130
	@$(MAKE) --no-print-directory time-sky130-netlist KIT=sky130hd

.PHONY: time-sky130-netlist
time-sky130-netlist:
	@mkdir -p $(BUILD_DIR)/reports
	@SKY130_NETLIST=$(SYNTH_NETLIST) SKY130_REPORT=$(BUILD_DIR)/reports/sky130_timing.txt \
	  $(OPENROAD) flow/scripts/time_sky130.tcl 2>&1 | tee $(LOG_DIR)/time_sky130.log | grep '^\[sky130\]'
	@grep -q '^\[sky130\] PASS' $(LOG_DIR)/time_sky130.log

# Memory and clock-cell map, sky130 to IHP, against both netlists
IHP_NETLIST := build/amaranth_dmr/synth/amaranth_dmr.v
SKY130_NETLIST := build/amaranth_dmr_sky130/synth/amaranth_dmr.v
.PHONY: check-instance-map check-instance-map-selftest
check-instance-map: synth synth-sky130
	@tclsh flow/scripts/check_instance_map.tcl flow/instance_map.tsv $(SKY130_NETLIST) $(IHP_NETLIST) doc/port_record.rst

check-instance-map-selftest: synth synth-sky130
	@status=0; \
	for table in tests/cases/instance_map_*.tsv; do \
	  if tclsh flow/scripts/check_instance_map.tcl $$table $(SKY130_NETLIST) $(IHP_NETLIST) > /dev/null; then \
	    echo "[selftest] FAIL: $$table passed"; status=1; \
	  else \
	    echo "[selftest] ok: $$table fails as it should"; \
	  fi; \
	done; \
	for document in tests/cases/port_record_*.rst; do \
	  if output=$$(tclsh flow/scripts/check_instance_map.tcl flow/instance_map.tsv $(SKY130_NETLIST) $(IHP_NETLIST) $$document); then \
	    echo "[selftest] FAIL: $$document passed"; status=1; \
	  elif ! grep -q "^\[map\] FAIL: $$document" <<< "$$output"; then \
	    echo "[selftest] FAIL: $$document failed, but not on its table"; status=1; \
	  else \
	    echo "[selftest] ok: $$document fails as it should"; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "[selftest] PASS"

# sky130 reference as an unplaced database, which sign-off reads as its final
# netlist, and its early sign-off on the synthesized netlist
SKY130_DB := build/amaranth_dmr_sky130/netlist.odb
.PHONY: sky130-db sky130-db-write early-sky130
sky130-db: $(SKY130_DB)

$(SKY130_DB): $(SKY130_NETLIST) flow/scripts/sky130_netlist_db.tcl
	@$(MAKE) --no-print-directory sky130-db-write KIT=sky130hd

sky130-db-write:
	@mkdir -p $(LOG_DIR)
	@SKY130_NETLIST=$(SYNTH_NETLIST) SKY130_DB=$(SKY130_DB) \
	  $(OPENROAD) flow/scripts/sky130_netlist_db.tcl > $(LOG_DIR)/sky130_db.log 2>&1 || { tail -20 $(LOG_DIR)/sky130_db.log; exit 1; }
	@grep '^\[sky130\]' $(LOG_DIR)/sky130_db.log

early-sky130: synth-sky130
	signoff run signoff/amaranth_dmr_sky130.toml --early $(SKY130_NETLIST) --out build/signoff_early_sky130

# Four-state check of the outputs after reset, in Icarus on the synthesized
# netlist, since Icarus cannot read the RTL's unpacked array parameters
IHP_SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v)
XCHECK_VVP := build/xcheck/reset_x.vvp
.PHONY: xcheck xcheck-selftest
$(XCHECK_VVP): $(SYNTH_DONE) tb/reset_x_tb.sv
	@mkdir -p build/xcheck && rm -f $@
	@iverilog -g2012 -o $@ -s reset_x_tb $(IHP_SIM_MODELS) $(SYNTH_NETLIST) tb/reset_x_tb.sv 2>&1 | grep -v 'sorry: ifnone' || true
	@test -s $@

xcheck: $(XCHECK_VVP)
	@vvp -n $(XCHECK_VVP) | tee build/xcheck/reset_x.log | grep '^\[xcheck\]'
	@grep -q '^\[xcheck\] PASS' build/xcheck/reset_x.log

xcheck-selftest: $(XCHECK_VVP)
	@vvp -n $(XCHECK_VVP) +skip_reset > build/xcheck/skip_reset.log
	@if grep -q '^\[xcheck\] FAIL' build/xcheck/skip_reset.log; then \
	  echo "[selftest] ok: outputs without a reset are caught as unknown"; \
	else \
	  echo "[selftest] FAIL: outputs without a reset were not caught"; exit 1; \
	fi

# The bench's pixel reset sweep with the surface store's enable checked at
# the macro, which the bench itself may not reach. The RTL with the surface
# port cleared from the pixel reset at once, as before its mend, must fail.
SRAM_ENABLE_DIR := build/sram_enable
SRAM_ENABLE_CASE := tests/cases/surface_enable_async_clear.patch
.PHONY: sram-enable sram-enable-selftest
sram-enable:
	@flow/scripts/sram_enable.sh $(SRAM_ENABLE_DIR)/rtl $(SLOW_LIB) $(RTL_FILES)

sram-enable-selftest:
	@rm -rf $(SRAM_ENABLE_DIR)/case && mkdir -p $(SRAM_ENABLE_DIR)/case
	@cp $(RTL_FILES) $(SRAM_ENABLE_DIR)/case/
	@patch -s -d $(SRAM_ENABLE_DIR)/case -p2 < $(SRAM_ENABLE_CASE) || { echo "[selftest] FAIL: $(SRAM_ENABLE_CASE) does not apply"; exit 1; }
	@if flow/scripts/sram_enable.sh $(SRAM_ENABLE_DIR)/case_run $(SLOW_LIB) $(addprefix $(SRAM_ENABLE_DIR)/case/,$(notdir $(RTL_FILES))) \
	    > $(SRAM_ENABLE_DIR)/selftest.log 2>&1; then \
	  cat $(SRAM_ENABLE_DIR)/selftest.log; echo "[selftest] FAIL: the asynchronous clear of the surface port was not caught"; exit 1; \
	elif grep -q '^SRAM ENABLE FAIL' $(SRAM_ENABLE_DIR)/case_run/run.log; then \
	  echo "[selftest] ok: the asynchronous clear of the surface port is caught"; \
	else \
	  cat $(SRAM_ENABLE_DIR)/selftest.log; echo "[selftest] FAIL: the check failed without seeing the enable move"; exit 1; \
	fi

# Scan shift through every chain, in Verilator on the stitched netlist with
# cell models that Yosys writes from the kit's Liberty
SCAN_ODB ?= $(PLACED_ODB)
SCAN_DIR := build/scan
SCAN_LENGTHS = $(shell awk '{n[$$1]++} END {for (c in n) printf "+length%d=%d ", c, n[c]}' $(BUILD_DIR)/reports/scan_chains.txt)
.PHONY: scan-shift scan-shift-selftest scan-shift-build
scan-shift-build: $(DPL_DONE)
	@mkdir -p $(SCAN_DIR)
	@SCAN_NETLIST=$(SCAN_DIR)/amaranth_dmr.v SCAN_ODB=$(SCAN_ODB) $(OPENROAD) flow/scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	@grep '^\[scan\]' $(SCAN_DIR)/netlist.log
	@yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $(SLOW_LIB); write_verilog -noattr $(SCAN_DIR)/cells.v"
	@rm -rf $(SCAN_DIR)/obj
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_shift_tb -Mdir $(SCAN_DIR)/obj \
	  -j 4 $(SCAN_DIR)/cells.v tb/scan_cells.sv $(filter-out %stdcell.v %udp.v,$(IHP_SIM_MODELS)) \
	  $(SCAN_DIR)/amaranth_dmr.v tb/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1 || { tail -20 $(SCAN_DIR)/build.log; exit 1; }

scan-shift: scan-shift-build
	@test -n "$(SCAN_LENGTHS)" || { echo "[scan] FAIL: no chain report"; exit 1; }
	@$(SCAN_DIR)/obj/Vscan_shift_tb $(SCAN_LENGTHS) | tee $(SCAN_DIR)/shift.log | grep -E '^\[scan\] (chain|PASS|FAIL)'
	@grep -q '^\[scan\] PASS' $(SCAN_DIR)/shift.log

# A chain length one short must fail
scan-shift-selftest: scan-shift-build
	@$(SCAN_DIR)/obj/Vscan_shift_tb $(shell echo '$(SCAN_LENGTHS)' | awk '{for (i = 1; i <= NF; i++) {split($$i, f, "="); if (i == 1) f[2]--; printf "%s=%d ", f[1], f[2]}}') > $(SCAN_DIR)/selftest.log || true
	@if grep -q '^\[scan\] FAIL' $(SCAN_DIR)/selftest.log; then \
	  echo "[selftest] ok: a chain one flop shorter than stitched is caught"; \
	else \
	  echo "[selftest] FAIL: a wrong chain length passed"; exit 1; \
	fi

# Sign-off from a clean checkout: every result rebuilt, then the command and
# the project's own checks. Every step runs, and any failure fails the target.
# The IHP run records its figures in runs/signoff.csv, which is committed
# with the README that quotes them.
SIGNOFF_OUT := build/signoff
# The sky130 reference is synthesized only, so it takes the checks that a
# synthesized netlist can answer
SKY130_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,record
.PHONY: signoff
signoff:
	@status=0; \
	for step in route antenna-gds antenna-gds-selftest views check-views power-sources-check check-floorplan synth-sky130 sky130-db time-sky130 clock-report \
	    "scan-shift scan-shift-selftest SCAN_ODB=$(FINAL_ODB)" xcheck sram-enable check-instance-map \
	    "compare-netlists COMPARE_IHP_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v"; do \
	  echo "[signoff] make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "[signoff] FAIL: make $$step"; status=1; }; \
	done; \
	signoff run signoff/amaranth_dmr.toml --record --out $(SIGNOFF_OUT)/amaranth_dmr > $(LOG_DIR)/signoff_amaranth_dmr.log 2>&1 \
	  || { echo "[signoff] FAIL: signoff run signoff/amaranth_dmr.toml"; status=1; }; \
	tail -1 $(LOG_DIR)/signoff_amaranth_dmr.log; \
	echo "[signoff] make clock-power"; \
	$(MAKE) --no-print-directory clock-power || { echo "[signoff] FAIL: make clock-power"; status=1; }; \
	signoff run signoff/amaranth_dmr_sky130.toml --only $(SKY130_CHECKS) --out $(SIGNOFF_OUT)/amaranth_dmr_sky130 \
	  > $(LOG_DIR)/signoff_amaranth_dmr_sky130.log 2>&1 || { echo "[signoff] FAIL: signoff run signoff/amaranth_dmr_sky130.toml"; status=1; }; \
	tail -1 $(LOG_DIR)/signoff_amaranth_dmr_sky130.log; \
	exit $$status

# Continuous integration, as the README states
.PHONY: ci
ci:
	$(MAKE) --no-print-directory bench-mutants
	$(MAKE) --no-print-directory test-planes6
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory early-sky130
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory scan-shift-selftest
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-selftest
	$(MAKE) --no-print-directory sram-enable
	$(MAKE) --no-print-directory sram-enable-selftest
	$(MAKE) --no-print-directory check-instance-map
	$(MAKE) --no-print-directory check-instance-map-selftest
	$(MAKE) --no-print-directory antenna-gds-selftest

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

# Bench signatures of the IHP and sky130 netlists and of the RTL, run by run
COMPARE_DIR := build/compare
COMPARE_IHP_NETLIST ?= $(IHP_NETLIST)
COMPARE_SKY130_NETLIST ?= $(SKY130_NETLIST)
COMPARE := tclsh flow/scripts/compare_netlists.tcl $(COMPARE_DIR) designs/amaranth_dmr.json
.PHONY: compare-netlists compare-netlists-selftest
compare-netlists:
	@$(COMPARE) ihp=$(COMPARE_IHP_NETLIST) sky130=$(COMPARE_SKY130_NETLIST) rtl

# The sky130 netlist with grid_ready throttled must fail, and at least one
# run must differ by its signature alone, with the bench passing
COMPARE_CASE := tests/cases/compare_grid_ready_throttled.sed
compare-netlists-selftest:
	@mkdir -p $(COMPARE_DIR)
	@sed -f $(COMPARE_CASE) $(COMPARE_SKY130_NETLIST) > $(COMPARE_DIR)/sky130_throttled.v
	@! cmp -s $(COMPARE_SKY130_NETLIST) $(COMPARE_DIR)/sky130_throttled.v || { echo "[selftest] FAIL: $(COMPARE_CASE) changed nothing"; exit 1; }
	@$(COMPARE) ihp=$(COMPARE_IHP_NETLIST) sky130_throttled=$(COMPARE_DIR)/sky130_throttled.v | tee $(COMPARE_DIR)/selftest.log \
	  && status=0 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^\[compare\] FAIL' $(COMPARE_DIR)/selftest.log; then \
	  echo "[selftest] FAIL: the throttled sky130 netlist did not fail the comparison"; exit 1; \
	elif ! grep -q '^\[compare\] run .*, differ$$' $(COMPARE_DIR)/selftest.log; then \
	  echo "[selftest] FAIL: the throttled sky130 netlist was caught only by the bench, no signature differed"; exit 1; \
	else \
	  echo "[selftest] ok: the throttled sky130 netlist fails, with $$(grep -c ', differ$$' $(COMPARE_DIR)/selftest.log) of its runs caught by signature alone"; \
	fi
