# Floorplan, pins, power grid and scan hooks of portlandite
PORTLANDITE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# floorplan
# outline, halo and macro slots come from flow/floorplan.py
FLOORPLAN_MK ?= $(PORTLANDITE_FLOW)/floorplan.mk
include $(FLOORPLAN_MK)
export MACRO_PLACEMENT_TCL = $(PORTLANDITE_FLOW)/scripts/macro_place.tcl
export POST_FLOORPLAN_TCL = $(PORTLANDITE_FLOW)/scripts/scan_replace.tcl
export PDN_TCL = $(PORTLANDITE_FLOW)/scripts/pdn.tcl

# pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(PORTLANDITE_FLOW)/scripts/pin_place.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# scan
export SCAN_SYNC_PATTERN = sync
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PORTLANDITE_FLOW)/scripts/scan_stitch.tcl
