# ============================================================================
# Makefile - maglic_prf implementation flow
# ============================================================================

include flow/settings.mk

# Speed grade: 133 (the default) or 150, or the derivative in a rectangular
# outline (rect), which takes the 133 MHz grade's netlist. Each has its own
# levels and folders.
GRADE ?= 133
ifeq ($(GRADE),150)
include flow/settings_150.mk
else ifeq ($(GRADE),rect)
include flow/settings_rect.mk
else ifneq ($(GRADE),133)
$(error GRADE must be 133, 150 or rect)
endif

# The settings files of the grade, the common one first
GRADE_SETTINGS := flow/settings.mk $(if $(filter 150 rect,$(GRADE)),flow/settings_$(GRADE).mk)
SETTINGS_ARGS  := $(foreach file,$(GRADE_SETTINGS),--settings $(file))

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD       := build/$(LEVEL)

# The changed revision (clip marking) is built by the same rules in its own
# folder, from the patched sources and the routed base: make calls itself
# with REVISION=clip and BUILD=$(ECO_BUILD) for it
REVISION    ?= base
BASE_BUILD  := build/$(LEVEL)
ECO_BUILD   := build/$(LEVEL)_eco
ECO_SRC     := $(ECO_BUILD)/src
BASE_FINAL_DB := $(BASE_BUILD)/final/$(DESIGN).odb
BASE_FINAL_V  := $(BASE_BUILD)/final/$(DESIGN).v
BASE_SYNTH_V  := $(BASE_BUILD)/synth/$(DESIGN).v
BASE_CHAINS   := $(BASE_BUILD)/place/scan_chains.txt
BASE_SPEF     := $(BASE_BUILD)/views/$(DESIGN)
CLIP_REF_V    := $(ECO_BUILD)/synth/$(DESIGN)_ref.v
CLIP_DIR      := $(ECO_BUILD)/clip_eco
CLIP_POINTS   := $(CLIP_DIR)/points.txt
CLIP_PATCH    := $(CLIP_DIR)/patch.txt
CLIP_ASSIGN   := $(CLIP_DIR)/assignment.txt
CLIP_FREE     := $(CLIP_DIR)/spares_free.txt
CLIP_LAYOUT   := $(CLIP_DIR)/layout
CLIP_DB       := $(CLIP_LAYOUT)/$(DESIGN).odb
# The change rewires the spare flops where the chains already pass them
CLIP_CHAINS   := $(BASE_CHAINS)
ifeq ($(REVISION),clip)
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
export SYNTH_FILES := $(RTL_FILES)
# The patch is synthesized without the cell types that the grade's spare
# pools lack
ifneq ($(CLIP_DONT_USE),)
export SYNTH_DONT_USE := $(SYNTH_DONT_USE) $(CLIP_DONT_USE)
endif
else
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export SYNTH_FILES ?= $(RTL_FILES)
endif

.PHONY: layer-density synth count floorplan pdn place cts groute droute eco final spef views picture equiv early check-floorplan \
	check-floorplan-selftest ci-flow ci clean-flow \
	late-change-report late-change-report-selftest eco-src clip-eco clip-layout \
	clip-equiv clip-eco-equiv eco-views FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds the hashes of the stage's input files and the values of
# its settings, so an override on the command line counts too, and is
# rewritten only when that text differs.
KIT_SETTINGS       := KIT_REF PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW SRAM_LIB_SLOW SRAM_MASTER \
                      LAYER_RC SDC_FUNC SDC_SOURCE_DIR CORE_PERIOD
SYNTH_SETTINGS     := SYNTH_FILES SYNTH_UNITS SYNTH_DONT_USE LANES
FLOORPLAN_SETTINGS := PLACE_SITE TARGET_UTIL MACRO_HALO CORE_MARGIN_X CORE_MARGIN_Y AREA_GROWTH \
                      CHANNEL_TRACK_USE CHANNEL_PASS_NETS CHANNEL_DENSITY UTIL_TOLERANCE SCAN_SWAP SCAN_READY \
                      TRACK_PITCH_X TRACK_PITCH_Y OUTLINE_SHAPE OUTLINE_HEIGHT_MAX OUTLINE_WIDTH \
                      STRIP_WEST_UNITS STRIP_EAST_UNITS PIN_LAYER_HOR PIN_LAYER_VER PIN_STEP SNAP_PIN_STEP
PDN_SETTINGS       := RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM1_OFFSET STRAP_M5_WIDTH \
                      STRAP_M5_PITCH STRAP_M5_OFFSET
PLACE_SETTINGS     := NEW_CELLS_JOIN_REGIONS PLACE_DENSITY INGRESS_DENSITY INGRESS_ARRANGEMENT INGRESS_GROWTH INGRESS_BAND_MAX ZOOM_REGION CHANNEL_MOUTH_DEPTH CHANNEL_MOUTH_DENSITY CHANNEL_MOUTH_KEEPOUT SCAN_CHAINS_CORE SCAN_CHAINS_REG SCAN_BAND \
                      TIMING_DERATE SETUP_WNS_LIMIT PLACE_SEED ROUTE_LAYERS REPAIR_SLEW_MARGIN \
                      REPAIR_CAP_MARGIN PORT_BUFFER SPARE_POOLS SPARE_GRID_PITCH SPARE_GRID_CLEARANCE \
                      SPARE_TIE_CELL SPARE_TIE_LOADS RESET_TREE RESET_TREE_FANOUT RESET_TREE_BUFFERS
CTS_SETTINGS       := NEW_CELLS_JOIN_REGIONS CTS_HIDE_REGIONS CELL_LIB_FAST SRAM_LIB_FAST CTS_LEAF_SINKS CTS_LEAF_DIAMETER CTS_BUFFERS \
                      CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_NDR CTS_SRAM_BUFFER CTS_SRAM_DELAY_CELL CTS_SRAM_INPUT_STAGES CTS_SRAM_INPUT_BUFFER CTS_CLOCK_SLEW CTS_SETUP_MARGIN \
                      CTS_HOLD_MARGIN CTS_RECOVER_POWER CTS_RECOVER_MARGIN CTS_FEED_REACH
GROUTE_SETTINGS    := ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER
DROUTE_SETTINGS    := NEW_CELLS_JOIN_REGIONS ANTENNA_DIODE ANTENNA_MARGIN DROUTE_BOTTOM_LAYER DROUTE_TOP_LAYER DROUTE_END_ITER \
                      FILL_CELLS RCX_RULES
ECO_SETTINGS       := NEW_CELLS_JOIN_REGIONS CTS_FEED_REACH ECO_RECOVER_MARGIN ECO_LEAF_MOVE ECO_HOLD_MARGIN ECO_SETUP_MARGIN REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN ECO_CLOCK_SLEW \
                      ECO_PASSES
# The corners' capacitance factors, which the estimates of every layout
# stage and the extraction of the routed layouts take
RC_SETTINGS        := CAP_FACTOR_slow CAP_FACTOR_typ CAP_FACTOR_fast

define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(foreach name,$(3),$(name)=$($(name)))' | tr ' ' '\n'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_FILES) $(SDC_FUNC) tools/synth.tcl tools/count_cells.tcl,\
		$(KIT_SETTINGS) $(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	@echo "synthesis: $(BUILD)/synth"
	@rm -rf $(BUILD)/synth/stages
	$(call run_synth,$(BUILD)/synth)
	$(call run_count,$@,$(BUILD)/synth/cells.txt,default)
	@cat $(BUILD)/synth/cells.txt

synth: $(SYNTH_NETLIST)

# Sizing runs for the lane count; the repository's RTL keeps its default
count:
	@case "$(LANES)" in 3|4|6) ;; *) echo "count: give LANES=3, 4 or 6"; exit 1;; esac
	@mkdir -p $(BUILD)/count/lanes$(LANES)
	$(call run_synth,$(BUILD)/count/lanes$(LANES))
	$(call run_count,$(BUILD)/count/lanes$(LANES)/$(DESIGN).v,runs/sizing_lanes$(LANES).txt,$(LANES))
	@rm -f runs/sizing_lanes$(LANES).txt.log
	@cat runs/sizing_lanes$(LANES).txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB       := $(BUILD)/pdn/$(DESIGN).odb
PLACE_DB     := $(BUILD)/place/$(DESIGN).odb
PLACE_DEF    := $(BUILD)/place/$(DESIGN).def
CTS_DB       := $(BUILD)/cts/$(DESIGN).odb
GROUTE_DB    := $(BUILD)/groute/$(DESIGN).odb
DROUTE_DB    := $(BUILD)/droute/$(DESIGN).odb
ECO_DB       := $(BUILD)/eco/$(DESIGN).odb

STAGE_COMMON := flow/load.tcl flow/join_regions.tcl tools/stage.tcl
RC_COMMON    := flow/corner_rc.tcl flow/load_corners.tcl flow/join_regions.tcl

# One extraction of a routed layout, one SPEF for each corner:
# $(call run_spef,def,prefix,corners) writes prefix_CORNER.spef
run_spef = SPEF_DEF=$(1) SPEF_PREFIX=$(2) SPEF_CORNERS="$(foreach corner,$(3),$(corner) $(CAP_FACTOR_$(corner)))" \
	openroad -no_init -no_splash -exit flow/spef.tcl > $(2)_spef.log 2>&1 || { tail -20 $(2)_spef.log; exit 1; }

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) $(wildcard $(FROZEN_OUTLINE)) flow/floorplan.tcl flow/floorplan_l.tcl \
		flow/floorplan_rect.tcl flow/scan_swap.tcl $(STAGE_COMMON),\
		$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	@echo "floorplan: $(@D)"
	$(call run_pnr,flow/floorplan.tcl,$(SYNTH_NETLIST),$(@D))
	$(call run_pnr,flow/scan_swap.tcl,$(@D)/outline.odb,$(@D)/scan_swap)
	mv $(@D)/scan_swap/$(DESIGN).odb $(@D)/scan_swap/$(DESIGN).def $(@D)/

$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$< flow/pdn.tcl flow/supply_check.tcl $(STAGE_COMMON),\
		$(KIT_SETTINGS) $(PDN_SETTINGS) MACRO_HALO OUTLINE_SHAPE)

$(PDN_DB): $(BUILD)/pdn/inputs.sha
	@echo "power grid: $(@D)"
	$(call run_pnr,flow/pdn.tcl,$(FLOORPLAN_DB),$(@D))

$(BUILD)/place/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) flow/place.tcl flow/regions.tcl flow/regions_l.tcl flow/regions_rect.tcl \
		flow/spares.tcl $(SPARE_POOLS) \
		flow/scan_stitch.tcl flow/reset_tree.tcl flow/supply_check.tcl $(STAGE_COMMON) $(RC_COMMON),\
		$(KIT_SETTINGS) $(PLACE_SETTINGS) $(RC_SETTINGS) TARGET_UTIL AREA_GROWTH MACRO_HALO OUTLINE_SHAPE)

$(PLACE_DB): $(BUILD)/place/inputs.sha
	@echo "placement: $(@D)"
	$(call run_pnr,flow/place.tcl,$(PDN_DB),$(@D))

$(PLACE_DEF): $(PLACE_DB)

$(BUILD)/cts/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) flow/cts.tcl flow/feed_reach.tcl $(RC_COMMON) flow/supply_check.tcl flow/check_endpoints.tcl tools/stage.tcl,\
		$(KIT_SETTINGS) $(CTS_SETTINGS) $(RC_SETTINGS) ROUTE_LAYERS MACRO_HALO)

$(CTS_DB): $(BUILD)/cts/inputs.sha
	@echo "clock tree: $(@D)"
	$(call run_pnr,flow/cts.tcl,$(PLACE_DB),$(@D))

$(BUILD)/groute/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) flow/groute.tcl $(RC_COMMON) flow/check_endpoints.tcl $(STAGE_COMMON),\
		$(KIT_SETTINGS) $(GROUTE_SETTINGS) $(RC_SETTINGS) CELL_LIB_FAST SRAM_LIB_FAST ROUTE_LAYERS TIMING_DERATE MACRO_HALO)

$(GROUTE_DB): $(BUILD)/groute/inputs.sha
	@echo "global route: $(@D)"
	$(call run_pnr,flow/groute.tcl,$(CTS_DB),$(@D))

$(BUILD)/droute/inputs.sha: $(GROUTE_DB) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) flow/droute.tcl $(RC_COMMON) flow/check_endpoints.tcl \
		flow/check_route.tcl flow/supply_check.tcl $(STAGE_COMMON),\
		$(KIT_SETTINGS) $(GROUTE_SETTINGS) $(DROUTE_SETTINGS) $(RC_SETTINGS) CELL_LIB_FAST SRAM_LIB_FAST ROUTE_LAYERS)

$(DROUTE_DB): $(BUILD)/droute/inputs.sha
	@echo "detailed route: $(@D)"
	$(call run_pnr,flow/droute.tcl,$(GROUTE_DB),$(@D))

$(BUILD)/eco/inputs.sha: $(DROUTE_DB) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) flow/eco.tcl flow/feed_reach.tcl flow/spef.tcl flow/routed_report.tcl $(RC_COMMON) \
		flow/check_endpoints.tcl flow/check_route.tcl flow/supply_check.tcl flow/layout_report.tcl \
		$(STAGE_COMMON),\
		$(KIT_SETTINGS) $(GROUTE_SETTINGS) $(DROUTE_SETTINGS) $(ECO_SETTINGS) $(RC_SETTINGS) \
		CELL_LIB_FAST SRAM_LIB_FAST ROUTE_LAYERS)

# Passes of repair, each timed on the extraction of the layout before it,
# until one finds every margin met on its own extraction or ECO_PASSES have
# run; the last layout is then extracted and reported
$(ECO_DB): $(BUILD)/eco/inputs.sha
	@echo "timing repair on the routed layout: $(@D)"
	@rm -rf $(@D)/pass_* $(@D)/parasitics $(@D)/eco.txt
	@layout=$(DROUTE_DB); for pass in $$(seq 1 $(ECO_PASSES)); do \
		folder=$(@D)/pass_$$pass; mkdir -p $$folder; \
		$(call run_spef,$${layout%.odb}.def,$$folder/in,slow fast); \
		export ECO_PASS=$$pass ECO_SPEF=$$folder/in; \
		$(call run_pnr,flow/eco.tcl,$$layout,$$folder); \
		layout=$$folder/$(DESIGN).odb; \
		[ -e $$folder/met ] && break; \
	done; \
	mkdir -p $(@D)/parasitics; \
	$(call run_spef,$${layout%.odb}.def,$(@D)/parasitics/$(DESIGN),slow fast); \
	{ sed -n -e 's/^setup_ns  */before_setup_ns     /p' -e 's/^hold_slow_ns  */before_hold_slow_ns /p' \
		-e 's/^hold_fast_ns  */before_hold_fast_ns /p' $(@D)/pass_1/pass.txt; \
		echo "repair_passes       $$(ls -d $(@D)/pass_* | wc -l)"; \
		echo "margins_met         $$(ls $(@D)/pass_*/met 2>/dev/null | wc -l)"; } > $(@D)/eco.txt; \
	export REPORT_SPEF=$(@D)/parasitics/$(DESIGN) REPORT_SUMMARY=eco.txt; \
		$(call run_pnr,flow/routed_report.tcl,$$layout,$(@D))

eco: $(ECO_DB)

# ----------------------------------------------------------------------------
# Final layout and hand-off views
# ----------------------------------------------------------------------------

FINAL     := $(BUILD)/final
FINAL_DB  := $(FINAL)/$(DESIGN).odb
FINAL_DEF := $(FINAL)/$(DESIGN).def
FINAL_V   := $(FINAL)/$(DESIGN).v
FINAL_GDS := $(FINAL)/$(DESIGN).gds
VIEWS     := $(BUILD)/views
CORNERS   := slow typ fast

ifeq ($(REVISION),clip)
$(FINAL_DB) $(FINAL_DEF) $(FINAL_V) &: $(CLIP_DB)
	@mkdir -p $(FINAL)
	cp $(CLIP_LAYOUT)/$(DESIGN).odb $(CLIP_LAYOUT)/$(DESIGN).def $(CLIP_LAYOUT)/$(DESIGN).v $(FINAL)/
else
$(FINAL_DB) $(FINAL_DEF) $(FINAL_V) &: $(ECO_DB)
	@mkdir -p $(FINAL)
	cp $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).def $(BUILD)/eco/$(DESIGN).v $(FINAL)/
endif

$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(FINAL_DEF) --lyt $(LAYOUT_TECH) \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
		--gds $(CELL_GDS) --gds $(SRAM_GDS) --top $(DESIGN) --out $@

final: $(FINAL_GDS) $(FINAL_V)

# Parasitics at each corner from one extraction, as the sign-off command
# writes them
$(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) &: $(FINAL_DEF) flow/spef.tcl
	@mkdir -p $(VIEWS)
	$(call run_spef,$(FINAL_DEF),$(VIEWS)/$(DESIGN),$(CORNERS))

spef: $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

# Timing models, each corner in a session of its own, from constraints
# without driving cells
$(VIEWS)/views_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(FINAL_DB) $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/views_func.sdc flow/views.tcl
	export VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/$(DESIGN)_$*.spef VIEW_SDC=$(VIEWS)/views_func.sdc \
		VIEW_CELL_LIB=$(CELL_LIB_$(call upper,$*)) VIEW_SRAM_LIB=$(SRAM_LIB_$(call upper,$*)); \
		$(call run_pnr,flow/views.tcl,$(FINAL_DB),$(VIEWS)/lib_$*)
	mv $(VIEWS)/lib_$*/$(DESIGN)_$*.lib $@

$(VIEWS)/$(DESIGN).lef: $(FINAL_DB) flow/abstract.tcl
	$(call run_pnr,flow/abstract.tcl,$(FINAL_DB),$(VIEWS)/abstract)
	mv $(VIEWS)/abstract/$(DESIGN).lef $@

# Constraints of each mode, each in a session of its own
$(VIEWS)/$(DESIGN)_func.sdc: $(SDC_FUNC)
$(VIEWS)/$(DESIGN)_shift.sdc: $(SDC_SHIFT)
$(VIEWS)/$(DESIGN)_%.sdc: $(FINAL_DB) flow/mode_sdc.tcl
	export VIEW_MODE=$* VIEW_SDC=$(SDC_$(call mode_upper,$*)); \
		$(call run_pnr,flow/mode_sdc.tcl,$(FINAL_DB),$(VIEWS)/sdc_$*)
	mv $(VIEWS)/sdc_$*/$(DESIGN)_$*.sdc $@

mode_upper = $(if $(filter func,$(1)),FUNC,SHIFT)

upper = $(if $(filter slow,$(1)),SLOW,$(if $(filter typ,$(1)),TYP,FAST))

views: $(FINAL_GDS) $(FINAL_V) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
	$(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).lib)
	@ls -l $(FINAL_GDS) $(FINAL_V) $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.spef $(VIEWS)/$(DESIGN)_*.sdc

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
droute: $(DROUTE_DB)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

PICTURE := $(BUILD)/picture/$(DESIGN)_placed.png

$(PICTURE): $(PLACE_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$(@D)/full.png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -20 $(@D)/picture.log; exit 1; }
	magick $(@D)/full.png -colors 32 $@

picture: $(PICTURE)
	cp $(PICTURE) runs/$(LEVEL)_placed.png
	@ls -l runs/$(LEVEL)_placed.png

# The routed layout, with the same layers shown
ROUTED_PICTURE := $(BUILD)/picture/$(DESIGN)_routed.png

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(@D)/routed_full.png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/routed_picture.log 2>&1 \
		|| { tail -20 $(@D)/routed_picture.log; exit 1; }
	magick $(@D)/routed_full.png -colors 32 $@

picture-routed: $(ROUTED_PICTURE)
	cp $(ROUTED_PICTURE) runs/$(LEVEL)_routed.png
	@ls -l runs/$(LEVEL)_routed.png

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------

# Written once, at RTL freeze, from the routed layout
freeze-outline: $(FINAL_DEF)
	python3 scripts/outline.py write --def $(FINAL_DEF) --macro $(SRAM_MASTER) --out $(FROZEN_OUTLINE)

# The placed layout keeps the frozen die, rows, banks and pins
check-outline: $(PLACE_DEF)
	python3 scripts/outline.py check --def $(PLACE_DEF) --macro $(SRAM_MASTER) --frozen $(FROZEN_OUTLINE)

# Passes only when the check refuses a copy with one pin moved
check-outline-selftest: $(PLACE_DEF)
	python3 scripts/outline.py selftest --def $(PLACE_DEF) --macro $(SRAM_MASTER) --frozen $(FROZEN_OUTLINE)

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The sign-off's drop analysis feeds each rail only where the chip's
# TopMetal2 stripes cross the block's TopMetal1 straps. The points follow the
# frozen outline and grid, so they are written once and checked at sign-off.

supply-points: $(FINAL_DEF)
	python3 scripts/chip_grid.py write --def $(FINAL_DEF) --settings flow/settings.mk --out $(SUPPLY_POINTS)

check-supply-points: $(FINAL_DEF)
	python3 scripts/chip_grid.py check --def $(FINAL_DEF) --settings flow/settings.mk --file $(SUPPLY_POINTS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The RTL is proved unit by unit against the synthesized netlist with its
# unit borders, that against the flat netlist, and the flat netlist against
# the placed one; the last pair leaves out the scan outputs, which the RTL
# ties low and the chains now drive
UNITS_NETLIST := $(BUILD)/synth/$(DESIGN)_units.v
EQUIV_SYNTH   := $(BUILD)/equiv/synth_copy/$(DESIGN)_equiv.v
EQUIV_PLACED  := $(BUILD)/equiv/placed_copy/$(DESIGN)_equiv.v

$(UNITS_NETLIST): $(SYNTH_NETLIST)

$(EQUIV_SYNTH): $(SYNTH_NETLIST) flow/equiv_copy.tcl
	$(call run_pnr,flow/equiv_copy.tcl,$(SYNTH_NETLIST),$(@D))

$(EQUIV_PLACED): $(PLACE_DB) flow/equiv_copy.tcl
	$(call run_pnr,flow/equiv_copy.tcl,$(PLACE_DB),$(@D))

$(BUILD)/equiv/rtl/proved: $(UNITS_NETLIST) tools/equiv.sh tools/equiv_split.py
	$(call run_equiv,rtl,$(UNITS_NETLIST),$(BUILD)/synth/stages,$(@D))

$(BUILD)/equiv/units/proved: $(UNITS_NETLIST) tools/equiv.sh
	$(call run_equiv,netlists,$(UNITS_NETLIST),$(SYNTH_NETLIST),$(@D))

$(BUILD)/equiv/layout/proved: $(EQUIV_SYNTH) $(EQUIV_PLACED) tools/equiv.sh
	$(call run_equiv,netlists,$(EQUIV_SYNTH),$(EQUIV_PLACED),$(@D))

equiv: $(BUILD)/equiv/layout/proved $(BUILD)/equiv/units/proved $(BUILD)/equiv/rtl/proved

early: $(PLACE_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACE_DEF)

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) $(SETTINGS_ARGS)

# Passes only when the check refuses the deliberately broken layout
check-floorplan-selftest:
	python3 scripts/check_floorplan.py --selftest $(FLOORPLAN_BROKEN) \
		$(SETTINGS_ARGS)

ci-flow: place equiv check-floorplan check-outline

# ----------------------------------------------------------------------------
# Clock tree report and the targets that sign-off does not judge
# ----------------------------------------------------------------------------

CLOCK_DIR := $(BUILD)/clock

# Skew, insertion delay, SRAM lead and leaf sizes at each corner of the
# routed layout, from its extracted parasitics
clock-report: $(FINAL_DEF) $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in $(CORNERS); do \
		CLOCK_DEF=$(FINAL_DEF) CLOCK_CORNER=$$corner CLOCK_SDC=$(SDC_FUNC) \
		CLOCK_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef CLOCK_REPORT=$(CLOCK_DIR)/clock_$$corner.txt \
		openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(CLOCK_DIR)/clock_$$corner.log 2>&1 \
		|| status=1; \
		sed -n '/^Targets/,$$p' $(CLOCK_DIR)/clock_$$corner.txt; \
	done; exit $$status

# Passes only when the report fails the placed layout, which has no tree
clock-report-selftest: $(PLACE_DEF)
	@mkdir -p $(CLOCK_DIR)
	CLOCK_DEF=$(PLACE_DEF) CLOCK_CORNER=slow CLOCK_SDC=$(SDC_FUNC) \
		CLOCK_REPORT=$(CLOCK_DIR)/clock_selftest.txt CLOCK_SELFTEST="leaf_sinks sram_lead sram_slew" \
		openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(CLOCK_DIR)/clock_selftest.log 2>&1 \
		|| { tail -8 $(CLOCK_DIR)/clock_selftest.txt; exit 1; }
	@tail -1 $(CLOCK_DIR)/clock_selftest.txt

SIGNOFF_OUT := build/signoff/$(LEVEL)

# The flow's timing of the final layout against the sign-off command's slack
# check, and the project's SPEF of each corner against the sign-off's
CORRELATION_DIR      := $(BUILD)/correlation
CORRELATION_BOUND_PS := 30

correlation: $(FINAL_DB) $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	export ENDPOINT_SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef ENDPOINT_SPEF_FAST=$(VIEWS)/$(DESIGN)_fast.spef; \
		$(call run_pnr,scripts/endpoint_slack.tcl,$(FINAL_DB),$(CORRELATION_DIR))
	@status=0; \
	python3 scripts/spef_compare.py --project $(VIEWS)/$(DESIGN) --signoff $(SIGNOFF_OUT)/parasitics \
		--out $(CORRELATION_DIR)/spef.txt || status=1; \
	python3 scripts/correlate.py --flow $(CORRELATION_DIR) --signoff $(SIGNOFF_OUT) \
		--bound-ps $(CORRELATION_BOUND_PS) --out $(CORRELATION_DIR)/correlation.txt || status=1; \
	exit $$status

# Pass only when a slow file at nominal capacitance and flow slacks shifted
# past the bound are refused
correlation-selftest:
	python3 scripts/spef_compare.py --selftest --project tests/cases/spef/project \
		--signoff tests/cases/spef/signoff
	python3 scripts/correlate.py --selftest --flow tests/cases/correlation/flow \
		--signoff tests/cases/correlation/signoff --bound-ps $(CORRELATION_BOUND_PS)

# The changed revision is routed incrementally on the base's global route,
# whose summary stands for both
check-targets:
	python3 scripts/check_targets.py --signoff-report $(SIGNOFF_OUT)/report.json \
		$(foreach corner,$(CORNERS),--clock-report $(CLOCK_DIR)/clock_$(corner).txt) \
		--groute $(BASE_BUILD)/groute/groute.txt --def $(FINAL_DEF) $(SETTINGS_ARGS) \
		--leaf-sinks-max $(CTS_LEAF_SINKS) \
		$(if $(filter clip,$(REVISION)),--clip-summary $(CLIP_LAYOUT)/clip_eco.txt \
		--base-summary $(BASE_BUILD)/eco/eco.txt) \
		--out $(BUILD)/final/targets.txt

check-targets-selftest:
	python3 scripts/check_targets.py --selftest

# Worst setup path of each clock at the slow corner and worst hold path at
# the fast corner, for the run records
PATHS_DIR := $(BUILD)/paths

path-report: $(FINAL_DEF) $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
	@mkdir -p $(PATHS_DIR)
	@status=0; for check in "slow max" "fast min"; do set -- $$check; \
		PATHS_DEF=$(FINAL_DEF) PATHS_SDC=$(SDC_FUNC) PATHS_CORNER=$$1 PATHS_CHECK=$$2 \
		PATHS_SPEF=$(VIEWS)/$(DESIGN)_$$1.spef PATHS_REPORT=$(PATHS_DIR)/paths_$$1_$$2.txt \
		openroad -no_init -no_splash -exit scripts/path_report.tcl > $(PATHS_DIR)/paths_$$1.log 2>&1 \
		|| status=1; sed -n '3,4p' $(PATHS_DIR)/paths_$$1_$$2.txt; done; exit $$status

# Worst setup path between the unit groups of the read path, the zoom and
# the fitter, with the distance between its registers
group-paths: $(FINAL_DEF) $(VIEWS)/$(DESIGN)_slow.spef
	@mkdir -p $(PATHS_DIR)
	GROUP_DEF=$(FINAL_DEF) GROUP_SDC=$(SDC_FUNC) GROUP_SPEF=$(VIEWS)/$(DESIGN)_slow.spef \
		GROUP_REPORT=$(PATHS_DIR)/groups_slow.txt \
		openroad -no_init -no_splash -exit scripts/group_paths.tcl > $(PATHS_DIR)/groups.log 2>&1 \
		|| { tail -12 $(PATHS_DIR)/groups.log; exit 1; }
	@cat $(PATHS_DIR)/groups_slow.txt

# Room left in the base revision for the clip-marking change: write data
# slack and depth, density in the ingress region and the ingress leaves
LATE_DIR := $(BUILD)/late_change

late-change-report: $(FINAL_DEF) $(VIEWS)/$(DESIGN)_slow.spef
	@mkdir -p $(LATE_DIR)
	LATE_DEF=$(FINAL_DEF) LATE_SDC=$(SDC_FUNC) LATE_SPEF=$(VIEWS)/$(DESIGN)_slow.spef \
		LATE_REPORT=$(LATE_DIR)/late_change.txt \
		openroad -no_init -no_splash -exit scripts/late_change_report.tcl > $(LATE_DIR)/late_change.log 2>&1 \
		|| { tail -12 $(LATE_DIR)/late_change.txt; exit 1; }
	@sed -n '/^Targets/,$$p' $(LATE_DIR)/late_change.txt

# Passes only when every target fails its unreachable self-test limit
late-change-report-selftest: $(PLACE_DEF)
	@mkdir -p $(LATE_DIR)
	LATE_DEF=$(PLACE_DEF) LATE_SDC=$(SDC_FUNC) LATE_SELFTEST=1 \
		LATE_REPORT=$(LATE_DIR)/late_change_selftest.txt \
		openroad -no_init -no_splash -exit scripts/late_change_report.tcl > $(LATE_DIR)/late_change_selftest.log 2>&1 \
		|| { tail -12 $(LATE_DIR)/late_change_selftest.txt; exit 1; }
	@tail -1 $(LATE_DIR)/late_change_selftest.txt

# ----------------------------------------------------------------------------
# Changed revision: patched sources
# ----------------------------------------------------------------------------

# The frozen sources stay as they are; the changed revision's RTL, bench and
# model are patches applied in this order to a copy under build/
ECO_PATCHES := eco/clip_rtl.patch $(wildcard eco/clip_bench.patch)

$(ECO_BUILD)/src_inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) scripts/eco_copy.py $(RTL_FILES) $(shell git ls-files tb model tests/cases doc) \
		$(DESIGN_JSON),)

# The copy's design description is the grade's, so that the revision is
# benched and its power measured at the grade's period
$(ECO_SRC)/design.json: $(ECO_BUILD)/src_inputs.sha
	python3 scripts/eco_copy.py --design $(DESIGN_JSON) --out $(ECO_SRC) $(ECO_PATCHES)

eco-src: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Changed revision: clip-marking ECO on the routed base
# ----------------------------------------------------------------------------

# The base's routed database, netlists and chains are the ECO's inputs. The
# patched RTL is synthesized by the base's rules in the revision's folder,
# the points that differ are found by equivalence, their cones are copied
# into the routed database and the rest stays where it is.

ifeq ($(REVISION),clip)
# The reference netlist of the revision: the units whose RTL changed from the
# patched synthesis, every other unit as the base synthesized it, flattened.
# Synthesis writes no netlist that it did not build itself, so Yosys
# flattens the spliced units.
$(CLIP_REF_V): $(SYNTH_NETLIST) $(BASE_BUILD)/synth/$(DESIGN)_units.v scripts/splice_units.py
	python3 scripts/splice_units.py --base $(BASE_BUILD)/synth/$(DESIGN)_units.v \
		--patched $(BUILD)/synth/$(DESIGN)_units.v --base-rtl rtl --patched-rtl $(ECO_SRC)/rtl \
		--out $(BUILD)/synth/$(DESIGN)_spliced_units.v
	yosys -q -l $(BUILD)/synth/flatten.log -p "read_liberty -lib $(CELL_LIB_SLOW); \
		read_liberty -lib $(SRAM_LIB_SLOW); read_verilog $(BUILD)/synth/$(DESIGN)_spliced_units.v; \
		hierarchy -check -top $(DESIGN); flatten; setattr -set keep 1 t:*; opt_clean -purge; \
		write_verilog -noattr -noexpr $@"

$(CLIP_POINTS): $(BASE_SYNTH_V) $(CLIP_REF_V) tools/eco_points.sh
	$(call run_eco_points,$(BASE_SYNTH_V),$(CLIP_REF_V),$@,$(CLIP_DIR)/points)

$(CLIP_PATCH): $(CLIP_POINTS) $(BASE_FINAL_V) scripts/clip_eco_netlist.py
	python3 scripts/clip_eco_netlist.py --layout $(BASE_FINAL_V) --patched $(CLIP_REF_V) \
		--points $(CLIP_POINTS) --liberty $(CELL_LIB_SLOW) --out $@

# The patch on the base's spares: which spare takes each cell, the pins
# freed and joined, and the spares left free
$(CLIP_ASSIGN) $(CLIP_FREE) &: $(CLIP_PATCH) $(BASE_FINAL_V) $(BASE_BUILD)/final/$(DESIGN).def scripts/spare_map.py
	python3 scripts/spare_map.py assign --patch $(CLIP_PATCH) --netlist $(BASE_FINAL_V) \
		--def $(BASE_BUILD)/final/$(DESIGN).def --reach $(SPARE_REACH) --out $(CLIP_ASSIGN) --free $(CLIP_FREE) \
		$(foreach type,$(SPARE_DIRECT_TYPES),--direct $(type))

$(CLIP_LAYOUT)/inputs.sha: $(BASE_FINAL_DB) $(CLIP_ASSIGN) FORCE
	$(call stamp,$@,$(BASE_FINAL_DB) $(CLIP_ASSIGN) $(SDC_FUNC) flow/clip_eco.tcl \
		$(BASE_SPEF)_slow.spef $(BASE_SPEF)_fast.spef flow/spef.tcl flow/routed_report.tcl \
		$(RC_COMMON) flow/check_route.tcl flow/supply_check.tcl flow/check_endpoints.tcl \
		flow/layout_report.tcl \
		$(STAGE_COMMON),$(KIT_SETTINGS) $(GROUTE_SETTINGS) $(DROUTE_SETTINGS) $(RC_SETTINGS) \
		CELL_LIB_FAST SRAM_LIB_FAST ROUTE_LAYERS)

# The change is timed first on the base's parasitics, then on its own
# extraction
$(CLIP_DB): $(CLIP_LAYOUT)/inputs.sha
	@echo "clip-marking change in metal: $(@D)"
	export ECO_CLIP_ASSIGNMENT=$(CLIP_ASSIGN) ECO_BASE_SPEF=$(BASE_SPEF); \
		$(call run_pnr,flow/clip_eco.tcl,$(BASE_FINAL_DB),$(@D)/change)
	@mkdir -p $(@D)/parasitics
	$(call run_spef,$(@D)/change/$(DESIGN).def,$(@D)/parasitics/$(DESIGN),slow fast)
	cp $(@D)/change/clip_eco.txt $(@D)/clip_eco.txt
	export ECO_CLIP_ASSIGNMENT=$(CLIP_ASSIGN) REPORT_SPEF=$(@D)/parasitics/$(DESIGN) REPORT_SUMMARY=clip_eco.txt; \
		$(call run_pnr,flow/routed_report.tcl,$(@D)/change/$(DESIGN).odb,$(@D))

clip-layout: $(FINAL_GDS) $(FINAL_V)
	@cat $(CLIP_LAYOUT)/clip_eco.txt

# The ECO netlist against the patched RTL's synthesized netlist, both
# without the scan outputs
$(CLIP_DIR)/equiv/synth_copy/$(DESIGN)_equiv.v: $(CLIP_REF_V) flow/equiv_copy.tcl
	$(call run_pnr,flow/equiv_copy.tcl,$(CLIP_REF_V),$(@D))

$(CLIP_DIR)/equiv/layout_copy/$(DESIGN)_equiv.v: $(CLIP_DB) $(CLIP_ASSIGN) flow/equiv_copy.tcl
	export EQUIV_SPARES=$(CLIP_ASSIGN); $(call run_pnr,flow/equiv_copy.tcl,$(CLIP_DB),$(@D))

$(CLIP_DIR)/equiv/layout/proved: $(CLIP_DIR)/equiv/synth_copy/$(DESIGN)_equiv.v \
		$(CLIP_DIR)/equiv/layout_copy/$(DESIGN)_equiv.v tools/equiv.sh
	$(call run_equiv,netlists,$(CLIP_DIR)/equiv/synth_copy/$(DESIGN)_equiv.v,\
		$(CLIP_DIR)/equiv/layout_copy/$(DESIGN)_equiv.v,$(@D))

clip-equiv: $(CLIP_DIR)/equiv/layout/proved
endif

# Entry points from the base: the base layout first, then the revision
ECO_MAKE = $(MAKE) REVISION=clip BUILD=$(ECO_BUILD) SIGNOFF_OUT=build/signoff/$(LEVEL)_eco

clip-eco: final spef eco-src
	$(ECO_MAKE) clip-layout

clip-eco-equiv: clip-eco
	$(ECO_MAKE) clip-equiv

eco-views: clip-eco
	$(ECO_MAKE) views

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both grades and the derivative, one after the other, each base revision
# and then its change
signoff:
	@status=0; \
	$(MAKE) GRADE=133 signoff-grade || status=1; \
	$(MAKE) GRADE=150 signoff-grade || status=1; \
	$(MAKE) GRADE=rect signoff-grade || status=1; \
	exit $$status

# Rebuilds one grade's layout and its views, runs the sign-off command in
# full and the project's own checks on the routed netlist, then does the same
# for the changed revision, and fails if any fails
signoff-grade: views
	@status=0; \
	$(MAKE) check-supply-points || status=1; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_V) || status=1; \
	$(MAKE) xsim XSIM_NETLIST=$(FINAL_V) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) late-change-report || status=1; \
	$(MAKE) path-report || status=1; \
	$(MAKE) correlation || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# The changed revision: its layout and views, that its grid is the base's,
# the sign-off command on its configuration, and the scan shift, the reset
# simulation, clock report and targets on its layout
check-eco-grid: clip-eco
	python3 scripts/grid_compare.py check --base $(BASE_BUILD)/final/$(DESIGN).def \
		--eco $(ECO_BUILD)/final/$(DESIGN).def

# Passes only when the check refuses a layout with one stripe moved
check-eco-grid-selftest: $(PLACE_DEF)
	python3 scripts/grid_compare.py selftest --base $(PLACE_DEF)

# The revisions may differ on Metal1 to Metal5 and their vias alone
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

layer-diff: clip-eco
	python3 scripts/layer_diff.py --base $(BASE_BUILD)/final/$(DESIGN).gds \
		--changed $(ECO_BUILD)/final/$(DESIGN).gds --top $(DESIGN) --layers $(LAYER_PROPERTIES) \
		--out $(ECO_BUILD)/final/layers.txt

# Passes only when a moved Activ box fails and moved wires pass
layer-diff-selftest:
	python3 scripts/layer_diff.py --selftest --layers $(LAYER_PROPERTIES)

# Drawn density of each layer over the outline, for the chip's fill plan
layer-density: $(FINAL_GDS)
	python3 scripts/layer_density.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --top $(DESIGN) \
		> $(BUILD)/final/density.txt
	@cat $(BUILD)/final/density.txt

eco-signoff: eco-views
	@status=0; \
	$(MAKE) check-eco-grid || status=1; \
	$(MAKE) layer-diff || status=1; \
	$(MAKE) clip-eco-equiv || status=1; \
	signoff run signoff/$(LEVEL)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(ECO_MAKE) scan-sim SCAN_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v SCAN_CHAINS=$(CLIP_CHAINS) || status=1; \
	$(ECO_MAKE) xsim XSIM_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v || status=1; \
	$(ECO_MAKE) clock-report || status=1; \
	$(ECO_MAKE) check-targets || status=1; \
	$(ECO_MAKE) path-report || status=1; \
	$(ECO_MAKE) correlation || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco-src
	signoff run signoff/$(LEVEL)_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff_bench
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-outline-selftest
	$(MAKE) clock-report-selftest
	$(MAKE) check-targets-selftest
	$(MAKE) late-change-report-selftest
	$(MAKE) correlation-selftest
	$(MAKE) check-eco-grid-selftest
	$(MAKE) layer-diff-selftest
	$(MAKE) unit-regs
	$(MAKE) unit-regs-selftest
	$(MAKE) early
	$(MAKE) ci-grade GRADE=150
	$(MAKE) ci-rect GRADE=rect

# The other grade: both revisions' benches at its period, its flow through
# placement with the proofs and floorplan checks, and the early check on its
# placed layout
ci-grade:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out $(BUILD)/signoff_bench
	$(MAKE) eco-src
	signoff run signoff/$(LEVEL)_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff_bench
	$(MAKE) ci-flow
	$(MAKE) early

# The derivative: the 133 MHz grade's netlist in the rectangle, the lock and
# design checks of both levels, its flow through placement with the proofs,
# its floorplan checks and the early check on its placed layout
ci-rect:
	signoff run signoff/$(LEVEL).toml --only lock,design --out $(BUILD)/signoff_lock
	$(MAKE) eco-src
	signoff run signoff/$(LEVEL)_eco.toml --only lock,design --out $(ECO_BUILD)/signoff_lock
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-selftest
	$(MAKE) early

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/groute \
		$(BUILD)/equiv $(BUILD)/picture

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------

# The placed netlist is tested until the router's is built. Give
# SCAN_NETLIST and SCAN_CHAINS on the command line for a later one.
SCAN_NETLIST   ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAINS    ?= $(BUILD)/place/scan_chains.txt
XSIM_NETLIST   ?= $(SCAN_NETLIST)
SCAN_CUT_CHAIN := 3
SCAN_DIR       := $(BUILD)/scan_sim
XSIM_DIR       := $(BUILD)/xsim
# The ID register reads the revision's value (interface, section 5.2)
ifeq ($(REVISION),clip)
XSIM_ID        := +id_value=50524602
else
XSIM_ID        :=
endif

$(BUILD)/place/$(DESIGN).v $(BUILD)/place/scan_chains.txt: $(PLACE_DB)

# Cell models are written from the kit's at run time
SIM_MODELS     := $(BUILD)/sim_models/cells.v
SIM_KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(SIM_MODELS): tests/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py --kit $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --out $@

# File list of a run: $(call sim_files,work_dir,testbench,design_files)
sim_files = printf '%s\n' $(2) $(3) $(SIM_MODELS) $(SIM_KIT_MODELS) > $(1)/files.f

# Shift through every chain and compare each scan output with its input
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_MODELS)
	@rm -rf $(SCAN_DIR)/shift && mkdir -p $(SCAN_DIR)/shift
	python3 tests/scan/scan_prepare.py trace --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--out $(SCAN_DIR)/shift
	@$(call sim_files,$(SCAN_DIR)/shift,tests/scan/scan_shift_tb.sv,$(SCAN_NETLIST))
	$(call run_sim,$(SCAN_DIR)/shift,scan_shift_tb,) || { tail -20 $(SCAN_DIR)/shift/sim.log; exit 1; }
	@grep -E '^(scan|SCAN)' $(SCAN_DIR)/shift/sim.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/shift/sim.log

# Passes only when the shift fails on a chain that skips one flop, and on
# the intact chains with test_mode low, where the reset synchronizers then
# reset their domains
scan-sim-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_MODELS)
	@rm -rf $(SCAN_DIR)/cut $(SCAN_DIR)/test_mode_low
	@mkdir -p $(SCAN_DIR)/cut $(SCAN_DIR)/test_mode_low
	python3 tests/scan/scan_prepare.py cut --netlist $(SCAN_NETLIST) --chain $(SCAN_CUT_CHAIN) \
		--out $(SCAN_DIR)/cut/$(DESIGN)_cut.v
	python3 tests/scan/scan_prepare.py trace --netlist $(SCAN_DIR)/cut/$(DESIGN)_cut.v \
		--chains $(SCAN_CHAINS) --out $(SCAN_DIR)/cut
	@$(call sim_files,$(SCAN_DIR)/cut,tests/scan/scan_shift_tb.sv,$(SCAN_DIR)/cut/$(DESIGN)_cut.v)
	! $(call run_sim,$(SCAN_DIR)/cut,scan_shift_tb,)
	grep -E '^scan: chain $(SCAN_CUT_CHAIN) .* [1-9][0-9]* mismatches' $(SCAN_DIR)/cut/sim.log
	! grep -q 'SCAN PASS' $(SCAN_DIR)/cut/sim.log
	python3 tests/scan/scan_prepare.py trace --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--out $(SCAN_DIR)/test_mode_low
	@$(call sim_files,$(SCAN_DIR)/test_mode_low,tests/scan/scan_shift_tb.sv,$(SCAN_NETLIST))
	! $(call run_sim,$(SCAN_DIR)/test_mode_low,scan_shift_tb,+test_mode=0)
	grep -E '^scan: at .* [1-9][0-9]* flop reset pins low' $(SCAN_DIR)/test_mode_low/sim.log | head -1
	! grep -q 'SCAN PASS' $(SCAN_DIR)/test_mode_low/sim.log
	@echo "scan-sim-selftest: both broken runs failed as required"

# Four-state start: no control output and, in the RTL, no register with a
# reset is unknown once both resets have acted
xsim: $(SYNTH_NETLIST) $(XSIM_NETLIST) $(SIM_MODELS)
	@rm -rf $(XSIM_DIR)/rtl $(XSIM_DIR)/netlist && mkdir -p $(XSIM_DIR)/rtl $(XSIM_DIR)/netlist
	python3 tests/scan/reset_x_prepare.py registers --netlist $(SYNTH_NETLIST) --mode rtl \
		--out $(XSIM_DIR)/rtl/reset_registers.svh
	@$(call sim_files,$(XSIM_DIR)/rtl,tests/scan/reset_x_tb.sv,$(RTL_FILES))
	$(call run_sim,$(XSIM_DIR)/rtl,reset_x_tb,$(XSIM_ID)) || { tail -20 $(XSIM_DIR)/rtl/sim.log; exit 1; }
	@grep -E '^(xsim|XSIM)' $(XSIM_DIR)/rtl/sim.log
	@grep -q '^XSIM PASS' $(XSIM_DIR)/rtl/sim.log
	python3 tests/scan/reset_x_prepare.py registers --netlist $(XSIM_NETLIST) --mode netlist \
		--out $(XSIM_DIR)/netlist/reset_registers.svh
	@$(call sim_files,$(XSIM_DIR)/netlist,tests/scan/reset_x_tb.sv,$(XSIM_NETLIST))
	$(call run_sim,$(XSIM_DIR)/netlist,reset_x_tb,$(XSIM_ID)) || { tail -20 $(XSIM_DIR)/netlist/sim.log; exit 1; }
	@grep -E '^(xsim|XSIM)' $(XSIM_DIR)/netlist/sim.log
	@grep -q '^XSIM PASS' $(XSIM_DIR)/netlist/sim.log

# Passes only when the RTL without the reset of tgt_tvalid fails
XSIM_BROKEN := $(XSIM_DIR)/broken/prf_format.sv

xsim-selftest: $(SYNTH_NETLIST) $(SIM_MODELS)
	@rm -rf $(XSIM_DIR)/broken && mkdir -p $(XSIM_DIR)/broken
	python3 tests/scan/reset_x_prepare.py registers --netlist $(SYNTH_NETLIST) --mode rtl \
		--out $(XSIM_DIR)/broken/reset_registers.svh
	python3 tests/scan/reset_x_prepare.py drop-reset --source rtl/prf_format.sv --register tgt_tvalid \
		--out $(XSIM_BROKEN)
	@$(call sim_files,$(XSIM_DIR)/broken,tests/scan/reset_x_tb.sv,$(subst rtl/prf_format.sv,$(XSIM_BROKEN),$(RTL_FILES)))
	! $(call run_sim,$(XSIM_DIR)/broken,reset_x_tb,)
	grep -E '^xsim: register u_format.tgt_tvalid is x in reset' $(XSIM_DIR)/broken/sim.log
	grep -E '^xsim: at .* tgt_tvalid x' $(XSIM_DIR)/broken/sim.log | head -1
	! grep -q 'XSIM PASS' $(XSIM_DIR)/broken/sim.log
	@echo "xsim-selftest: the broken RTL failed as required"

# Register file counters across a core reset alone, with each of the two
# synchronizers taking the change one edge late in turn
unit-regs:
	sh tests/unit/regs/run.sh

# Passes only when counts cleared at the reset's assertion fail
unit-regs-selftest:
	sh tests/unit/regs/run.sh selftest

.PHONY: unit-regs unit-regs-selftest scan-sim scan-sim-selftest xsim xsim-selftest clock-report clock-report-selftest correlation correlation-selftest \
	picture-routed freeze-outline check-outline check-outline-selftest supply-points check-supply-points \
	check-eco-grid check-eco-grid-selftest layer-diff layer-diff-selftest eco-signoff path-report \
	check-targets check-targets-selftest signoff signoff-grade ci-grade ci-rect group-paths
