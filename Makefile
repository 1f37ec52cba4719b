# Assisi-CIU build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
OPENROAD := openroad -exit -no_splash
OPENROAD_PYTHON := openroad -python -exit
PLATFORM_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Floorplan geometry in um, common to both levels. The strip is the
# placeable part south of the array, 160 rows that hold the 42 um SRAMs in
# R0; the band above it carries only wires and buffers.
export CHANNEL := 6.0
export MARGIN := 4.0
export STRIP := 43.2
export BAND := 10.8
export ASPECT := 1.25
export PERIOD_PS := 1111

# Tile outline in um, width then height; empty takes it from the synthesis
export TILE_OUTLINE ?=

export FLOW_DIR := flow
export BUILD_ROOT := $(BUILD)
export MACRO_ORIENTATIONS := R0 R180 MX MY

RTL ?= $(sort $(wildcard rtl/*.sv))
TILE_RTL ?= $(RTL)
TOP_RTL ?= $(RTL)
TILE_SDC ?= constraints/ciu_tile_func.sdc
TILE_VIEW_SDC ?= constraints/ciu_tile_views.sdc
TOP_SDC ?= constraints/ciu_top_func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
TILE_DENSITY ?= 0.65
TOP_DENSITY ?= 0.55

TILE := $(BUILD)/ciu_tile
TOP := $(BUILD)/ciu_top
STAMP = python3 $(FLOW_DIR)/stamp.py
# The top keeps its units apart in synthesis so that placement and timing
# reports name them; the tile is flattened, which saves 6% of its area.
# The top's scan outputs from the tiles stay unclocked until the tiles carry
# scan chains, so the top reports check_setup without stopping on it.
TILE_PLACE = PLACE_DENSITY=$(TILE_DENSITY) STRICT_CONSTRAINTS=1
TOP_PLACE = PLACE_DENSITY=$(TOP_DENSITY) STRICT_CONSTRAINTS=0
TILE_ENV = LEVEL=ciu_tile BUILD_DIR=$(TILE) SDC_FILE=$(TILE_SDC) KEEP_HIERARCHY=0 $(TILE_PLACE)
TOP_ENV = LEVEL=ciu_top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) KEEP_HIERARCHY=1 $(TOP_PLACE) \
  TILE_LEF=$(TILE)/ciu_tile.lef TILE_LIB_SS=$(TILE)/ciu_tile_SS.lib TILE_LIB_FF=$(TILE)/ciu_tile_FF.lib

# Run a stage into its log, and show the log's end if it fails
run = echo "== $(1)"; ( $(2) ) > $(3) 2>&1 || { tail -40 $(3); exit 1; }

.PHONY: all synth-tile gpl-tile place-tile grt-tile abstract-tile synth-top place-top grt-top place picture ci FORCE

all: place abstract-tile picture

synth-tile: $(TILE)/synth.v
gpl-tile: $(TILE)/global_place.odb
place-tile: $(TILE)/place.odb
grt-tile: $(TILE)/global_route.odb
abstract-tile: $(TILE)/ciu_tile.lef $(TILE)/ciu_tile_SS.lib $(TILE)/ciu_tile_FF.lib
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb
grt-top: $(TOP)/global_route.odb
place: place-tile place-top
picture: runs/ciu_top_placed.png

ci:
	bash checks/ci.sh

$(TILE) $(TOP) $(BUILD)/lib:
	mkdir -p $@

# Kit libraries unpacked for ABC and OpenROAD
$(BUILD)/lib/.unpacked: | $(BUILD)/lib
	for file in $(PLATFORM_LIBRARIES)/asap7sc7p5t_*_{LVT,SLVT}_{SS,FF}_*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then zcat $$file > $(BUILD)/lib/$$name; else cp $$file $(BUILD)/lib/$$name; fi; \
	done
	touch $@

# Tile stages
$(TILE)/synth.sha: FORCE | $(TILE)
	@$(STAMP) $@ $(FLOW_DIR)/synth.tcl $(TILE_RTL) PERIOD_PS=$(PERIOD_PS) KEEP_HIERARCHY=0
$(TILE)/synth.v: $(TILE)/synth.sha $(BUILD)/lib/.unpacked
	@$(call run,ciu_tile synthesis,$(TILE_ENV) RTL_FILES="$(TILE_RTL)" yosys -c $(FLOW_DIR)/synth.tcl,$(TILE)/synth.log)
	@python3 $(FLOW_DIR)/synth_counts.py $(TILE)/synth_stat.json

$(TILE)/netlist.sha: $(TILE)/synth.v FORCE
	@$(STAMP) $@ $(FLOW_DIR)/link.tcl $(FLOW_DIR)/common.tcl $<
$(TILE)/netlist.odb: $(TILE)/netlist.sha
	@$(call run,ciu_tile link,$(TILE_ENV) $(OPENROAD) $(FLOW_DIR)/link.tcl,$(TILE)/link.log)

$(TILE)/floorplan.sha: $(TILE)/netlist.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/common.tcl $< CHANNEL=$(CHANNEL) MARGIN=$(MARGIN) STRIP=$(STRIP) BAND=$(BAND) ASPECT=$(ASPECT) TILE_OUTLINE="$(TILE_OUTLINE)"
$(TILE)/floorplan.odb: $(TILE)/floorplan.sha
	@$(call run,ciu_tile floorplan,$(TILE_ENV) $(OPENROAD) $(FLOW_DIR)/floorplan.tcl,$(TILE)/floorplan.log)
	@grep '^outline' $(TILE)/floorplan.log

$(TILE)/pins.sha: $(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/tile_pins.py $<
$(TILE)/pins.odb: $(TILE)/pins.sha
	@$(call run,ciu_tile pins,$(TILE_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/tile_pins.py,$(TILE)/pins.log)

$(TILE)/pdn.sha: $(TILE)/pins.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/pdn_tile.tcl $(FLOW_DIR)/common.tcl $<
$(TILE)/pdn.odb: $(TILE)/pdn.sha
	@$(call run,ciu_tile power grid,$(TILE_ENV) $(OPENROAD) $(FLOW_DIR)/pdn_tile.tcl,$(TILE)/pdn.log)

$(TILE)/global_place.sha: $(TILE)/pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/report.tcl $< $(TILE_SDC) $(CONSTRAINTS) $(TILE_PLACE)
$(TILE)/global_place.odb: $(TILE)/global_place.sha
	@$(call run,ciu_tile global placement,$(TILE_ENV) $(OPENROAD) $(FLOW_DIR)/global_place.tcl,$(TILE)/global_place.log)
	@grep -E '^(report|constraints|supplies|macros):' $(TILE)/global_place.log

$(TILE)/place.sha: $(TILE)/global_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/place.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/report.tcl $< $(TILE_SDC) $(CONSTRAINTS)
$(TILE)/place.odb: $(TILE)/place.sha
	@$(call run,ciu_tile placement,$(TILE_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl,$(TILE)/place.log)
	@grep -E '^report:' $(TILE)/place.log

$(TILE)/global_route.sha: $(TILE)/place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/report.tcl $< $(TILE_SDC) $(CONSTRAINTS)
$(TILE)/global_route.odb: $(TILE)/global_route.sha
	@$(call run,ciu_tile global route,$(TILE_ENV) $(OPENROAD) $(FLOW_DIR)/global_route.tcl,$(TILE)/global_route.log)
	@grep -E '^report:|Total|overflow' $(TILE)/global_route.log | tail -n 4

# Tile views for the top, one corner a session
$(TILE)/abstract.sha: $(TILE)/place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl $< $(TILE_VIEW_SDC)
$(TILE)/ciu_tile.lef $(TILE)/ciu_tile_SS.lib $(TILE)/ciu_tile_FF.lib &: $(TILE)/abstract.sha
	@$(call run,ciu_tile abstract at SS,$(TILE_ENV) CORNER=SS VIEW_SDC_FILE=$(TILE_VIEW_SDC) $(OPENROAD) $(FLOW_DIR)/abstract.tcl,$(TILE)/abstract_SS.log)
	@$(call run,ciu_tile abstract at FF,$(TILE_ENV) CORNER=FF VIEW_SDC_FILE=$(TILE_VIEW_SDC) $(OPENROAD) $(FLOW_DIR)/abstract.tcl,$(TILE)/abstract_FF.log)

# Top stages
$(TOP)/synth.sha: FORCE | $(TOP)
	@$(STAMP) $@ $(FLOW_DIR)/synth.tcl $(TOP_RTL) PERIOD_PS=$(PERIOD_PS) KEEP_HIERARCHY=1
$(TOP)/synth.v: $(TOP)/synth.sha $(BUILD)/lib/.unpacked
	@$(call run,ciu_top synthesis,$(TOP_ENV) RTL_FILES="$(TOP_RTL)" yosys -c $(FLOW_DIR)/synth.tcl,$(TOP)/synth.log)
	@python3 $(FLOW_DIR)/synth_counts.py $(TOP)/synth_stat.json

$(TOP)/netlist.sha: $(TOP)/synth.v $(TILE)/ciu_tile.lef FORCE
	@$(STAMP) $@ $(FLOW_DIR)/link.tcl $(FLOW_DIR)/common.tcl $< $(TILE)/ciu_tile.lef $(TILE)/ciu_tile_SS.lib
$(TOP)/netlist.odb: $(TOP)/netlist.sha
	@$(call run,ciu_top link,$(TOP_ENV) $(OPENROAD) $(FLOW_DIR)/link.tcl,$(TOP)/link.log)

$(TOP)/floorplan.sha: $(TOP)/netlist.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top_floorplan.py $< CHANNEL=$(CHANNEL) MARGIN=$(MARGIN) STRIP=$(STRIP) BAND=$(BAND) ASPECT=$(ASPECT)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	@$(call run,ciu_top floorplan,$(TOP_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/top_floorplan.py,$(TOP)/floorplan.log)
	@grep '^top_floorplan' $(TOP)/floorplan.log

$(TOP)/pdn.sha: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/pdn_top.tcl $(FLOW_DIR)/common.tcl $<
$(TOP)/pdn.odb: $(TOP)/pdn.sha
	@$(call run,ciu_top power grid,$(TOP_ENV) $(OPENROAD) $(FLOW_DIR)/pdn_top.tcl,$(TOP)/pdn.log)

$(TOP)/global_place.sha: $(TOP)/pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/report.tcl $< $(TOP_SDC) $(CONSTRAINTS) $(TOP_PLACE)
$(TOP)/global_place.odb: $(TOP)/global_place.sha
	@$(call run,ciu_top global placement,$(TOP_ENV) $(OPENROAD) $(FLOW_DIR)/global_place.tcl,$(TOP)/global_place.log)
	@grep -E '^(report|constraints|supplies|macros):' $(TOP)/global_place.log

$(TOP)/place.sha: $(TOP)/global_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/place.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/report.tcl $< $(TOP_SDC) $(CONSTRAINTS)
$(TOP)/place.odb: $(TOP)/place.sha
	@$(call run,ciu_top placement,$(TOP_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl,$(TOP)/place.log)
	@grep -E '^report:' $(TOP)/place.log

$(TOP)/global_route.sha: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/report.tcl $< $(TOP_SDC) $(CONSTRAINTS)
$(TOP)/global_route.odb: $(TOP)/global_route.sha
	@$(call run,ciu_top global route,$(TOP_ENV) $(OPENROAD) $(FLOW_DIR)/global_route.tcl,$(TOP)/global_route.log)
	@grep -E '^report:|Total|overflow' $(TOP)/global_route.log | tail -n 4

# Layout picture of the placed top
runs/ciu_top_placed.png: $(TOP)/place.odb $(FLOW_DIR)/picture_boxes.py $(FLOW_DIR)/picture.py
	@$(call run,ciu_top picture,$(TOP_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/picture_boxes.py && $(PYTHON_EXE) $(FLOW_DIR)/picture.py $(TOP)/picture.json $@,$(TOP)/picture.log)
