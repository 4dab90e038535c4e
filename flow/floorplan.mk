# Floorplan stage settings

FLOORPLAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Outline
#
# The core holds the standard cells, taps and the 36 macros (35,814 um2) at
# 62% utilization. The die is 1.6 to 1 with a 1.08 um margin all round, so
# for a core area A the die width w solves (w - 2m)(w/1.6 - 2m) = A. The
# core width is then rounded to 1.728 um (whole sites and whole M5 and M7
# tracks) and the core height to 0.54 um (pairs of rows).
#
# STD_CELL_AREA is the cell and tap area at the first placement. With six
# MAC lanes the placement holds 12,487 um2 of cells after its timing repair
# (11,100 um2 from synthesis, then scan flops, which are larger, and repair) and 328 um2 of
# taps, so 12,800 um2 gives A = 78,410 um2. Below about 10,100 um2 the two
# macro rows no longer fit across the core with 14 um of row in every
# channel, and macro placement stops with an error.
STD_CELL_AREA ?= 12800
MACRO_AREA = 35814
TARGET_UTILIZATION = 0.62
DIE_ASPECT = 1.6
CORE_MARGIN_UM = 1.08

OUTLINE := $(shell awk -v cells=$(STD_CELL_AREA) -v macros=$(MACRO_AREA) \
  -v util=$(TARGET_UTILIZATION) -v aspect=$(DIE_ASPECT) -v m=$(CORE_MARGIN_UM) 'BEGIN { \
    area = (cells + macros) / util; \
    b = 2 * m * (1 + 1 / aspect); \
    w = (b + sqrt(b * b - 4 / aspect * (4 * m * m - area))) * aspect / 2; \
    cw = int((w - 2 * m) / 1.728 + 0.5) * 1.728; \
    ch = int((w / aspect - 2 * m) / 0.54 + 0.5) * 0.54; \
    printf "%.3f %.3f %.3f %.3f", cw + 2 * m, ch + 2 * m, m + cw, m + ch }')

export DIE_AREA = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))

# Macros and halos
#
# Rows stop 1.08 um short of every macro edge, so a channel of 16.16 um
# keeps 14 um of row, the shortest that still gets taps.
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_MIN_ROW_UM = 14

# Pins
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/io_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Power grid and reserved M7 bands
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export M7_RESERVED_FRACTION = 0.3333

# Routing layers
#
# The top takes a third of M7 for its subarray bus, and M8 carries the
# supply pins.
export MAX_ROUTING_LAYER = M7
