set here [file dirname [info script]]
source [file join $here slice_cells.tcl]

# The floorplan places every pin, so the stock step skips this first
# placement. It is run here, with the slice cells held in their channels, to
# give the scan chains their order.
global_placement -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join $here scan_stitch.tcl]
