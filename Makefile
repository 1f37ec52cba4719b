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

# Tile outline in um, width then height, frozen with the RTL; empty takes it
# from the synthesis
export TILE_OUTLINE ?= 167.616 119.070

# Detailed routing threads of each level, pinned so that a run repeats
# exactly; every other stage runs on four. The tile's router peaks at about
# 24 GB on six threads.
TILE_ROUTE_THREADS ?= 6
TOP_ROUTE_THREADS ?= 12

# Cell layouts for the stream
GDS_FILES := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

export FLOW_DIR := flow
export BUILD_ROOT := $(BUILD)
export MACRO_ORIENTATIONS := R0 R180 MX MY

RTL ?= $(sort $(wildcard rtl/*.sv))
# The tile's synthesis reads only the tile's own units, so that a change to a
# unit of the top leaves the tile's stages as they are
TILE_UNITS := block_convert clock_gate coefficient_buffer contexts dot3 fp_add fp_iter fp_leading_zeros fp_mul fp_pkg front_end hit_arbiter isqrt narrow narrow_divide pkg ray_setup retire slot_control tile tile_broadcast
TILE_RTL ?= $(sort $(foreach unit,$(TILE_UNITS),rtl/ciu_$(unit).sv))
TOP_RTL ?= $(RTL)
TILE_SDC ?= constraints/ciu_tile_func.sdc
TILE_VIEW_SDC ?= constraints/ciu_tile_views.sdc
TOP_SDC ?= constraints/ciu_top_func.sdc
# Constraints that the stages read; each level's views SDC is read only
# where its views are written, and is part of those stamps alone
CONSTRAINTS := $(filter-out %_views.sdc,$(wildcard constraints/*.sdc))
TILE_DENSITY ?= 0.65
TOP_DENSITY ?= 0.55

TILE := $(BUILD)/ciu_tile
TOP := $(BUILD)/ciu_top

# Tile views that the top is built on: those of the routed tile, the ones
# handed off; those of the tile's global route ($(TILE)/global_route_views)
# to start the top while the tile is routed; or in CI the early ones of its
# global placement ($(TILE)/early)
TILE_VIEWS ?= $(TILE)

# Tile views that the top is linked and placed on. The global route's views
# let the top be placed while the tile is detail-routed; its clock tree and
# every later stage read $(TILE_VIEWS), since the global route's latency is
# about 19 ps off the routed tile's at SS and FF (run tile-14).
TILE_PLACE_VIEWS ?= $(TILE_VIEWS)
STAMP = python3 $(FLOW_DIR)/stamp.py
# The top keeps its units apart in synthesis so that placement and timing
# reports name them; the tile is flattened, which saves 6% of its area.
# The top's scan outputs from the tiles stay unclocked until the tiles carry
# scan chains, so the top reports check_setup without stopping on it.
TILE_PLACE = PLACE_DENSITY=$(TILE_DENSITY) STRICT_CONSTRAINTS=1
TOP_PLACE = PLACE_DENSITY=$(TOP_DENSITY) STRICT_CONSTRAINTS=0
TILE_ENV = LEVEL=ciu_tile BUILD_DIR=$(TILE) SDC_FILE=$(TILE_SDC) KEEP_HIERARCHY=0 $(TILE_PLACE)
TOP_BASE_ENV = LEVEL=ciu_top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) KEEP_HIERARCHY=1 $(TOP_PLACE)
tile_view_env = TILE_LEF=$(1)/ciu_tile.lef TILE_LIB_SS=$(1)/ciu_tile_SS.lib TILE_LIB_FF=$(1)/ciu_tile_FF.lib
TOP_ENV = $(TOP_BASE_ENV) $(call tile_view_env,$(TILE_VIEWS))
TOP_PLACEMENT_ENV = $(TOP_BASE_ENV) $(call tile_view_env,$(TILE_PLACE_VIEWS))
TILE_PLACEMENT_ENV = $(TILE_ENV)
# The top's clock tree matches the tiles' register latency that the views give,
# and starts from the top's tile tree
TILE_CLOCK_INPUTS :=
TILE_CLOCK_START := place
TOP_CLOCK_START := clock_tiles
TOP_CLOCK_INPUTS = $(TILE_VIEWS)/ciu_tile_SS.latency $(TILE_VIEWS)/ciu_tile_FF.latency
# The top's timing stages read the tiles' timing views, so their content is
# part of each such stage's inputs
TILE_TIMING_INPUTS :=
TOP_TIMING_INPUTS = $(TILE_VIEWS)/ciu_tile_SS.lib $(TILE_VIEWS)/ciu_tile_FF.lib
TILE_PLACEMENT_TIMING_INPUTS :=
TOP_PLACEMENT_TIMING_INPUTS = $(TILE_PLACE_VIEWS)/ciu_tile_SS.lib $(TILE_PLACE_VIEWS)/ciu_tile_FF.lib

# Scripts that only the top's global placement sources: the placement of
# its scan retiming flops
TILE_PLACE_SCRIPTS :=
TOP_PLACE_SCRIPTS = $(FLOW_DIR)/top_place.tcl

# The top's last global route runs in a session of its own, on the database
# that the global-route stage repaired
TILE_LAST_ROUTE :=
TOP_LAST_ROUTE = $(FLOW_DIR)/global_route_final.tcl

# After the threshold-flavor swaps, the tile's ECO stage goes on with its
# clock edits and a hold repair, and the top's with a repair on the
# extracted wires; the changed nets are routed again
TILE_ECO_ROUTE = $(FLOW_DIR)/clock_eco.tcl
TOP_ECO_ROUTE = $(FLOW_DIR)/eco_route.tcl
# The tile's ECO stage ends routed. The top's ends at its edited database,
# and a stage of its own routes every net of it again (eco_reroute.tcl).
TILE_ECO_DATABASE = eco
TOP_ECO_DATABASE = eco_edited

# Run a stage into its log, and show the log's end if it fails
run = echo "== $(1)"; ( $(2) ) > $(3) 2>&1 || { tail -40 $(3); exit 1; }

.PHONY: all signoff handoff views synth-tile gpl-tile place-tile cts-tile grt-tile route-tile eco-tile tile abstract-tile synth-top place-top cts-top grt-top route-top eco-top top place picture ci FORCE

all: tile top views picture

synth-tile: $(TILE)/synth.v
gpl-tile: $(TILE)/global_place.odb
place-tile: $(TILE)/place.odb
cts-tile: $(TILE)/clock_tree.odb
grt-tile: $(TILE)/global_route.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/eco.odb
tile: $(TILE)/final.gds
abstract-tile: $(TILE)/ciu_tile.lef $(TILE)/ciu_tile_SS.lib $(TILE)/ciu_tile_TT.lib $(TILE)/ciu_tile_FF.lib
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb
cts-top: $(TOP)/clock_tree.odb
grt-top: $(TOP)/global_route.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
top: $(TOP)/final.gds
views: abstract-tile $(TOP)/ciu_top.lef $(TOP)/ciu_top_SS.lib $(TOP)/ciu_top_FF.lib
place: place-tile place-top
picture: runs/ciu_top_placed.png runs/ciu_tile.png runs/ciu_top.png

ci:
	bash checks/ci.sh

# Both levels to GDS, then the sign-off runs and the project's own checks
signoff: all
	bash checks/signoff.sh

# Collect the hand-off views of both levels from their final databases, and
# hold the top's south pin order to the interface
HANDOFF := $(BUILD)/handoff
handoff: $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.spef abstract-tile $(TOP)/final.gds $(TOP)/final.odb $(TOP)/final.v $(TOP)/final.spef $(TOP)/ciu_top.lef $(TOP)/ciu_top_SS.lib $(TOP)/ciu_top_FF.lib
	@$(call run,hand-off views,TILE_DIR=$(TILE) TOP_DIR=$(TOP) HANDOFF_DIR=$(HANDOFF) CONSTRAINTS_DIR=constraints INTERFACE_DOC=doc/interface.rst bash $(FLOW_DIR)/handoff.sh,$(BUILD)/handoff.log)
	@grep -E '^(pin_order|handoff): (PASS|positions)' $(BUILD)/handoff.log

$(TILE) $(TOP) $(BUILD)/lib:
	mkdir -p $@

# Kit libraries unpacked for ABC and OpenROAD
$(BUILD)/lib/.unpacked_SS_TT_FF: | $(BUILD)/lib
	for file in $(PLATFORM_LIBRARIES)/asap7sc7p5t_*_{LVT,SLVT}_{SS,TT,FF}_*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then zcat $$file > $(BUILD)/lib/$$name; else cp $$file $(BUILD)/lib/$$name; fi; \
	done
	touch $@

# Tile synthesis, floorplan and pins
$(TILE)/synth.sha: FORCE | $(TILE)
	@$(STAMP) $@ $(FLOW_DIR)/synth.tcl $(TILE_RTL) PERIOD_PS=$(PERIOD_PS) KEEP_HIERARCHY=0
$(TILE)/synth.v: $(TILE)/synth.sha | $(BUILD)/lib/.unpacked_SS_TT_FF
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

# Tile views for the top, one corner a session
$(TILE)/abstract.sha: $(TILE)/final.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl $< $(TILE)/final.spef $(TILE_VIEW_SDC)
VIEW_ENV = $(TILE_ENV) VIEW_SDC_FILE=$(TILE_VIEW_SDC)
$(TILE)/ciu_tile.lef $(TILE)/ciu_tile_SS.lib $(TILE)/ciu_tile_TT.lib $(TILE)/ciu_tile_FF.lib $(TILE)/ciu_tile_SS.latency $(TILE)/ciu_tile_FF.latency &: $(TILE)/abstract.sha
	@$(call run,ciu_tile abstract at SS,$(VIEW_ENV) ABSTRACT_STAGE=final VIEW_DIR=$(TILE) CORNER=SS $(OPENROAD) $(FLOW_DIR)/abstract.tcl,$(TILE)/abstract_SS.log)
	@$(call run,ciu_tile abstract at TT,$(VIEW_ENV) ABSTRACT_STAGE=final VIEW_DIR=$(TILE) CORNER=TT $(OPENROAD) $(FLOW_DIR)/abstract.tcl,$(TILE)/abstract_TT.log)
	@$(call run,ciu_tile abstract at FF,$(VIEW_ENV) ABSTRACT_STAGE=final VIEW_DIR=$(TILE) CORNER=FF $(OPENROAD) $(FLOW_DIR)/abstract.tcl,$(TILE)/abstract_FF.log)

# Views from an earlier stage of the tile. The early ones, from the global
# placement, serve CI's floorplan check of the top; those from the global
# route, whose clock tree is the routed tile's, let the top be placed and
# routed while the tile is detail-routed. Sign-off reads the routed views.
define stage_views
$(TILE)/$(1):
	mkdir -p $$@
$(TILE)/$(1)/abstract.sha: $(TILE)/$(2).odb FORCE | $(TILE)/$(1)
	@$$(STAMP) $$@ $$(FLOW_DIR)/abstract.tcl $$(FLOW_DIR)/common.tcl $$< $$(TILE_VIEW_SDC)
$(TILE)/$(1)/ciu_tile.lef $(TILE)/$(1)/ciu_tile_SS.lib $(TILE)/$(1)/ciu_tile_FF.lib $(TILE)/$(1)/ciu_tile_SS.latency $(TILE)/$(1)/ciu_tile_FF.latency &: $(TILE)/$(1)/abstract.sha
	@$$(call run,ciu_tile $(1) view at SS,$$(VIEW_ENV) ABSTRACT_STAGE=$(2) VIEW_DIR=$(TILE)/$(1) CORNER=SS $$(OPENROAD) $$(FLOW_DIR)/abstract.tcl,$(TILE)/$(1)/abstract_SS.log)
	@$$(call run,ciu_tile $(1) view at FF,$$(VIEW_ENV) ABSTRACT_STAGE=$(2) VIEW_DIR=$(TILE)/$(1) CORNER=FF $$(OPENROAD) $$(FLOW_DIR)/abstract.tcl,$(TILE)/$(1)/abstract_FF.log)
endef
$(eval $(call stage_views,early,global_place))
$(eval $(call stage_views,global_route_views,global_route))

# Top synthesis and floorplan
$(TOP)/synth.sha: FORCE | $(TOP)
	@$(STAMP) $@ $(FLOW_DIR)/synth.tcl $(TOP_RTL) PERIOD_PS=$(PERIOD_PS) KEEP_HIERARCHY=1
$(TOP)/synth.v: $(TOP)/synth.sha | $(BUILD)/lib/.unpacked_SS_TT_FF
	@$(call run,ciu_top synthesis,$(TOP_ENV) RTL_FILES="$(TOP_RTL)" yosys -c $(FLOW_DIR)/synth.tcl,$(TOP)/synth.log)
	@python3 $(FLOW_DIR)/synth_counts.py $(TOP)/synth_stat.json

$(TOP)/netlist.sha: $(TOP)/synth.v $(TILE_PLACE_VIEWS)/ciu_tile.lef FORCE
	@$(STAMP) $@ $(FLOW_DIR)/link.tcl $(FLOW_DIR)/common.tcl $< $(TILE_PLACE_VIEWS)/ciu_tile.lef $(TILE_PLACE_VIEWS)/ciu_tile_SS.lib $(TILE_PLACE_VIEWS)/ciu_tile_FF.lib
$(TOP)/netlist.odb: $(TOP)/netlist.sha
	@$(call run,ciu_top link,$(TOP_PLACEMENT_ENV) $(OPENROAD) $(FLOW_DIR)/link.tcl,$(TOP)/link.log)

$(TOP)/floorplan.sha: $(TOP)/netlist.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top_floorplan.py $< CHANNEL=$(CHANNEL) MARGIN=$(MARGIN) STRIP=$(STRIP) BAND=$(BAND) ASPECT=$(ASPECT)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	@$(call run,ciu_top floorplan,$(TOP_PLACEMENT_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/top_floorplan.py,$(TOP)/floorplan.log)
	@grep '^top_floorplan' $(TOP)/floorplan.log

$(TOP)/pdn.sha: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/pdn_top.tcl $(FLOW_DIR)/rail_vias.py $(FLOW_DIR)/common.tcl $<
$(TOP)/pdn.odb: $(TOP)/pdn.sha
	@$(call run,ciu_top power grid,$(TOP_PLACEMENT_ENV) $(OPENROAD) $(FLOW_DIR)/pdn_top.tcl && $(TOP_PLACEMENT_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/rail_vias.py,$(TOP)/pdn.log)
	@grep '^rail_vias:' $(TOP)/pdn.log

# Top clock tree to the tile pins, ahead of the register tree
$(TOP)/clock_tiles.sha: $(TOP)/place.odb $(TILE_VIEWS)/ciu_tile_SS.lib FORCE
	@$(STAMP) $@ $(FLOW_DIR)/clock_tiles.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/report.tcl $< $(TOP_SDC) $(CONSTRAINTS) $(TOP_TIMING_INPUTS)
$(TOP)/clock_tiles.odb: $(TOP)/clock_tiles.sha
	@$(call run,ciu_top tile clock tree,$(TOP_ENV) $(OPENROAD) $(FLOW_DIR)/clock_tiles.tcl,$(TOP)/clock_tiles.log)
	@grep -E '^clock_tiles:' $(TOP)/clock_tiles.log

# Top views for the chip, one corner a session
TOP_VIEW_ENV = $(TOP_ENV) VIEW_SDC_FILE=constraints/ciu_top_views.sdc ABSTRACT_STAGE=final VIEW_DIR=$(TOP)
$(TOP)/abstract.sha: $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl $< $(TOP)/final.spef constraints/ciu_top_views.sdc
$(TOP)/ciu_top.lef $(TOP)/ciu_top_SS.lib $(TOP)/ciu_top_FF.lib &: $(TOP)/abstract.sha
	@$(call run,ciu_top abstract at SS,$(TOP_VIEW_ENV) CORNER=SS $(OPENROAD) $(FLOW_DIR)/abstract.tcl,$(TOP)/abstract_SS.log)
	@$(call run,ciu_top abstract at FF,$(TOP_VIEW_ENV) CORNER=FF $(OPENROAD) $(FLOW_DIR)/abstract.tcl,$(TOP)/abstract_FF.log)

# Stages from the power grid to the views, the same at both levels. Each
# stage is redone when the content of its inputs changes.
define back_end
$(1)/scan_swap.sha: $(1)/pdn.odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/scan_swap.py $$<
$(1)/scan_swap.odb: $(1)/scan_swap.sha
	@$$(call run,$(2) scan flops,$$($(3)_PLACEMENT_ENV) $$(OPENROAD_PYTHON) $$(FLOW_DIR)/scan_swap.py,$(1)/scan_swap.log)
	@grep '^scan_swap: [0-9]' $(1)/scan_swap.log

$(1)/global_place.sha: $(1)/scan_swap.odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/global_place.tcl $$($(3)_PLACE_SCRIPTS) $$(FLOW_DIR)/common.tcl $$(FLOW_DIR)/report.tcl $$< $$($(3)_SDC) $$(CONSTRAINTS) $$($(3)_PLACE) $$($(3)_PLACEMENT_TIMING_INPUTS)
$(1)/global_place.odb: $(1)/global_place.sha
	@$$(call run,$(2) global placement,$$($(3)_PLACEMENT_ENV) $$(OPENROAD) $$(FLOW_DIR)/global_place.tcl,$(1)/global_place.log)
	@grep -E '^(report|constraints|supplies|macros):' $(1)/global_place.log

$(1)/scan_stitch.sha: $(1)/global_place.odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/scan_stitch.py $$<
$(1)/scan_stitch.odb: $(1)/scan_stitch.sha
	@$$(call run,$(2) scan chains,$$($(3)_PLACEMENT_ENV) $$(OPENROAD_PYTHON) $$(FLOW_DIR)/scan_stitch.py,$(1)/scan_stitch.log)
	@grep '^scan_stitch: chain' $(1)/scan_stitch.log

$(1)/place.sha: $(1)/scan_stitch.odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/place.tcl $$(FLOW_DIR)/common.tcl $$(FLOW_DIR)/report.tcl $$< $$($(3)_SDC) $$(CONSTRAINTS) $$($(3)_PLACEMENT_TIMING_INPUTS)
$(1)/place.odb: $(1)/place.sha
	@$$(call run,$(2) placement,$$($(3)_PLACEMENT_ENV) $$(OPENROAD) $$(FLOW_DIR)/place.tcl,$(1)/place.log)
	@grep -E '^report:' $(1)/place.log

$(1)/clock_tree.sha: $(1)/$$($(3)_CLOCK_START).odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/clock_tree.tcl $$(FLOW_DIR)/common.tcl $$(FLOW_DIR)/report.tcl $$< $$($(3)_SDC) $$(CONSTRAINTS) $$($(3)_CLOCK_INPUTS) $$($(3)_TIMING_INPUTS)
$(1)/clock_tree.odb: $(1)/clock_tree.sha
	@$$(call run,$(2) clock tree,$$($(3)_ENV) CLOCK_START=$$($(3)_CLOCK_START) $$(OPENROAD) $$(FLOW_DIR)/clock_tree.tcl,$(1)/clock_tree.log)
	@grep -E '^report:' $(1)/clock_tree.log

$(1)/global_route.sha: $(1)/clock_tree.odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/global_route.tcl $$(FLOW_DIR)/clock_report.tcl $$($(3)_LAST_ROUTE) $$(FLOW_DIR)/common.tcl $$(FLOW_DIR)/report.tcl $$< $$($(3)_SDC) $$(CONSTRAINTS) $$($(3)_TIMING_INPUTS)
$(1)/global_route.odb: $(1)/global_route.sha
	@$$(call run,$(2) global route,$$($(3)_ENV) $$(OPENROAD) $$(FLOW_DIR)/global_route.tcl,$(1)/global_route.log)
	@$$(if $$($(3)_LAST_ROUTE),$$(call run,$(2) last global route,$$($(3)_ENV) $$(OPENROAD) $$($(3)_LAST_ROUTE),$(1)/global_route_final.log))
	@grep -hE '^report:|Total|overflow' $(1)/global_route.log $$(if $$($(3)_LAST_ROUTE),$(1)/global_route_final.log) | tail -n 4

$(1)/route.sha: $(1)/global_route.odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/route.tcl $$(FLOW_DIR)/common.tcl $$< ROUTE_THREADS=$$($(3)_ROUTE_THREADS)
$(1)/route.odb: $(1)/route.sha
	@$$(call run,$(2) detailed route,$$($(3)_ENV) ROUTE_THREADS=$$($(3)_ROUTE_THREADS) $$(OPENROAD) $$(FLOW_DIR)/route.tcl,$(1)/route.log)
	@grep -E 'Number of violations|Total wire length' $(1)/route.log | tail -n 2

$(1)/eco.sha: $(1)/route.odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/eco.tcl $$(FLOW_DIR)/eco_apply.py $$(FLOW_DIR)/common.tcl $$(FLOW_DIR)/report.tcl $$< $$($(3)_SDC) $$(CONSTRAINTS) $$($(3)_TIMING_INPUTS) $$($(3)_ECO_ROUTE) $$(if $$($(3)_ECO_ROUTE),$$(FLOW_DIR)/eco_common.tcl $$(FLOW_DIR)/clock_report.tcl ROUTE_THREADS=$$($(3)_ROUTE_THREADS))
$(1)/$$($(3)_ECO_DATABASE).odb: $(1)/eco.sha
	@$$(call run,$(2) timing ECO,$$($(3)_ENV) $$(OPENROAD) $$(FLOW_DIR)/eco.tcl && $$($(3)_ENV) $$(OPENROAD_PYTHON) $$(FLOW_DIR)/eco_apply.py $$(if $$($(3)_ECO_ROUTE),&& $$($(3)_ENV) ROUTE_THREADS=$$($(3)_ROUTE_THREADS) $$(OPENROAD) $$($(3)_ECO_ROUTE)),$(1)/eco.log)
	@grep -E '^(clock_)?eco(_apply|_route)?:' $(1)/eco.log

$(1)/final.sha: $(1)/eco.odb FORCE
	@$$(STAMP) $$@ $$(FLOW_DIR)/final.tcl $$(FLOW_DIR)/common.tcl $$(FLOW_DIR)/report.tcl $$< $$($(3)_SDC) $$(CONSTRAINTS) $$($(3)_TIMING_INPUTS)
$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/final.sha
	@$$(call run,$(2) fill and extraction,$$($(3)_ENV) $$(OPENROAD) $$(FLOW_DIR)/final.tcl,$(1)/final.log)
	@grep -E '^report:' $(1)/final.log

$(1)/final.gds: $(1)/final.def
	@$$(call run,$(2) layout stream,$$($(3)_ENV) GDS_FILES="$$(GDS_FILES) $(4)" bash $$(FLOW_DIR)/stream.sh,$(1)/stream.log)
endef
$(eval $(call back_end,$(TILE),ciu_tile,TILE,))
$(eval $(call back_end,$(TOP),ciu_top,TOP,$(TILE)/final.gds))
$(TOP)/final.gds: $(TILE)/final.gds

# The top's ECO route. The ECO stage leaves its unrouted eco.odb behind
# eco_edited.odb, so the edited database's date counts too.
$(TOP)/eco_reroute.sha: $(TOP)/eco_edited.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/eco_reroute.tcl $(FLOW_DIR)/common.tcl $< ROUTE_THREADS=$(TOP_ROUTE_THREADS)
$(TOP)/eco.odb: $(TOP)/eco_reroute.sha $(TOP)/eco_edited.odb
	@$(call run,ciu_top ECO route,$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) $(FLOW_DIR)/eco_reroute.tcl,$(TOP)/eco_reroute.log)
	@grep -E '^eco_reroute:|Total wire length' $(TOP)/eco_reroute.log

# Pictures of the routed levels
runs/%.png: $(BUILD)/%/final.gds $(FLOW_DIR)/picture_layout.py
	@$(call run,$* picture,$(PYTHON_EXE) $(FLOW_DIR)/picture_layout.py $< $@,$(BUILD)/$*/picture_layout.log)

# Layout picture of the placed top
runs/ciu_top_placed.png: $(TOP)/place.odb $(FLOW_DIR)/picture_boxes.py $(FLOW_DIR)/picture.py
	@$(call run,ciu_top picture,$(TOP_PLACEMENT_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/picture_boxes.py && $(PYTHON_EXE) $(FLOW_DIR)/picture.py $(TOP)/picture.json $@,$(TOP)/picture.log)
