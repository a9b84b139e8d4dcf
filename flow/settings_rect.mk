# ============================================================================
# settings_rect.mk - derivative in a rectangular outline, settings that differ
# ============================================================================

# The 133 MHz grade's netlist, clocks and targets in a slot 900 um high. Its
# levels and folders are its own; every setting not named here is the 133
# MHz grade's.
export LEVEL         = maglic_prf_rect
export DESIGN_JSON   = design.json
export CORE_PERIOD   = 7.5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A rectangle of the slot's height, snapped down to whole rows, with two
# columns of four banks against its north edge (specification, section 13)
export OUTLINE_SHAPE      = rect
export OUTLINE_HEIGHT_MAX = 900.00

# Width of the trial, which the frozen outline replaces
export OUTLINE_WIDTH      = 1860.48
export FROZEN_OUTLINE     = flow/frozen_outline_rect.txt

# Units of the strip west of banks 0 to 3 and east of banks 4 to 7; the
# strip between the columns and the band below them hold the rest
export STRIP_WEST_UNITS   = u_fit u_format u_regs
export STRIP_EAST_UNITS   = u_ingress

# Pins eight vertical tracks apart, as on the L; the snapshot pins 10 um
# apart on the east edge
export PIN_STEP           = 3.84
export SNAP_PIN_STEP      = 10.0

export FLOORPLAN_BROKEN   = tests/cases/floorplan_broken_rect.def tests/cases/floorplan_tall_rect.def

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The second chip's TopMetal2 grid has the first chip's width, pitch and
# offsets from the block's origin; only the feed points differ
export SUPPLY_POINTS      = signoff/maglic_prf_rect_supply.toml

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The clip-marking pools of the 133 MHz grade, with the repeater stations
# along the band below the columns
export SPARE_POOLS        = flow/spare_pools_rect.txt
