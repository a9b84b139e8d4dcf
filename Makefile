# ============================================================================
# Makefile - maglic_prf implementation flow
# ============================================================================

include flow/settings.mk
include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD       := build/$(DESIGN)
SCRATCH     := /var/cache/maglic_prf/flow
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_FILES ?= $(RTL_FILES)

.PHONY: synth count floorplan pdn place groute picture equiv early check-floorplan \
	check-floorplan-selftest ci-flow ci clean-flow FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds the hashes of the stage's input files and the values of
# its settings, so an override on the command line counts too, and is
# rewritten only when that text differs.
KIT_SETTINGS       := KIT_REF PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW SRAM_LIB_SLOW SRAM_MASTER \
                      LAYER_RC SDC_FUNC SDC_SOURCE_DIR
SYNTH_SETTINGS     := SYNTH_FILES SYNTH_UNITS SYNTH_DONT_USE LANES
FLOORPLAN_SETTINGS := PLACE_SITE TARGET_UTIL MACRO_HALO CORE_MARGIN_X CORE_MARGIN_Y AREA_GROWTH \
                      CHANNEL_TRACK_USE CHANNEL_DENSITY PIN_LAYER_HOR PIN_LAYER_VER SNAP_PIN_REACH \
                      PIN_STEP SCAN_SWAP SCAN_READY TRACK_PITCH_X TRACK_PITCH_Y
PDN_SETTINGS       := RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM1_OFFSET STRAP_M5_WIDTH \
                      STRAP_M5_PITCH STRAP_M5_OFFSET
PLACE_SETTINGS     := PLACE_DENSITY INGRESS_DENSITY SCAN_CHAINS_CORE SCAN_CHAINS_REG SCAN_BAND \
                      TIMING_DERATE SETUP_WNS_LIMIT PLACE_SEED ROUTE_LAYERS REPAIR_SLEW_MARGIN \
                      REPAIR_CAP_MARGIN
GROUTE_SETTINGS    := ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER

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
	@mkdir -p $(SCRATCH)/count_lanes$(LANES)
	$(call run_synth,$(SCRATCH)/count_lanes$(LANES))
	$(call run_count,$(SCRATCH)/count_lanes$(LANES)/$(DESIGN).v,runs/sizing_lanes$(LANES).txt,$(LANES))
	@rm -f runs/sizing_lanes$(LANES).txt.log
	@cat runs/sizing_lanes$(LANES).txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB       := $(BUILD)/pdn/$(DESIGN).odb
PLACE_DB     := $(BUILD)/place/$(DESIGN).odb
PLACE_DEF    := $(BUILD)/place/$(DESIGN).def
GROUTE_DB    := $(BUILD)/groute/$(DESIGN).odb

STAGE_COMMON := flow/load.tcl

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) flow/floorplan.tcl flow/scan_swap.tcl $(STAGE_COMMON),\
		$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	@echo "floorplan: $(@D)"
	$(call run_pnr,flow/floorplan.tcl,$(SYNTH_NETLIST),$(@D))
	$(call run_pnr,flow/scan_swap.tcl,$(@D)/outline.odb,$(@D)/scan_swap)
	mv $(@D)/scan_swap/$(DESIGN).odb $(@D)/scan_swap/$(DESIGN).def $(@D)/

$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$< flow/pdn.tcl flow/supply_check.tcl $(STAGE_COMMON),\
		$(KIT_SETTINGS) $(PDN_SETTINGS) MACRO_HALO)

$(PDN_DB): $(BUILD)/pdn/inputs.sha
	@echo "power grid: $(@D)"
	$(call run_pnr,flow/pdn.tcl,$(FLOORPLAN_DB),$(@D))

$(BUILD)/place/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) flow/place.tcl flow/regions.tcl flow/scan_stitch.tcl \
		flow/reset_tree.tcl flow/supply_check.tcl $(STAGE_COMMON),\
		$(KIT_SETTINGS) $(PLACE_SETTINGS) TARGET_UTIL AREA_GROWTH MACRO_HALO)

$(PLACE_DB): $(BUILD)/place/inputs.sha
	@echo "placement: $(@D)"
	$(call run_pnr,flow/place.tcl,$(PDN_DB),$(@D))

$(PLACE_DEF): $(PLACE_DB)

$(BUILD)/groute/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$@,$< $(SDC_FUNC) flow/groute.tcl $(STAGE_COMMON),\
		$(KIT_SETTINGS) $(GROUTE_SETTINGS) ROUTE_LAYERS TIMING_DERATE MACRO_HALO)

$(GROUTE_DB): $(BUILD)/groute/inputs.sha
	@echo "global route: $(@D)"
	$(call run_pnr,flow/groute.tcl,$(PLACE_DB),$(@D))

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
groute: $(GROUTE_DB)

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
	cp $(PICTURE) runs/$(DESIGN)_placed.png
	@ls -l runs/$(DESIGN)_placed.png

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
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF)

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/settings.mk

# Passes only when the check refuses the deliberately broken layout
check-floorplan-selftest:
	python3 scripts/check_floorplan.py --selftest tests/cases/floorplan_broken.def \
		--settings flow/settings.mk

ci-flow: place equiv check-floorplan

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-selftest
	$(MAKE) early

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/groute \
		$(BUILD)/equiv $(BUILD)/picture
