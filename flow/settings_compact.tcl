# ============================================================================
# settings_compact.tcl  Compact derivative: outline, arrangement and pins
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

# Built and judged at the 1.125 GHz grade only
set core_period_ps    888.8

# ============================================================================
# Floorplan
# ============================================================================

# Die 165.456 x 174.960 um. The prefetch column sets the height as in the main
# line, so only the width is cut. The utilization is what this outline gives.
set frozen_core_width 161.136
set core_utilization  0.64

# The prefetch pairs' inner channel holds the decoders' read logic, so it is
# wide enough for rows after the pin columns are cleared of the M5 tracks
set prefetch_channel  14.0

# No trunk channel east of the keep-out: the LUT pin channels take the room
set trunk_channel     0.0

# The AXI FIFO pairs stand clear of the N-1 prefetch pins, so the rows
# between them take cells
set axi_prefetch_clearance 14.0

# ============================================================================
# Pins
# ============================================================================

# The derivative's pins were placed in release 1.1's order along each edge,
# input pins north of the keep-out and a shorter AXI span, and are held
# since by its own frame (scripts/frame_def.py)
set pin_frame         signoff/frame_compact.def
set pin_order_frame   signoff/frame_1_1.def
set video_in_band     north_of_keepout
set axi_span          40.0

# ============================================================================
# Placement
# ============================================================================

set place_density     0.70

# ============================================================================
# Clock tree
# ============================================================================

# The trunk runs about 121 um from the pin to the gates' mean. With the main
# line's 60 um step a few microns decide between two and three segments, and
# the third segment's buffer took the slow-corner insertion delay to 349.7 ps
# of 350, so the derivative's trunk keeps two segments of about 60 um.
set trunk_step        62.0

# The LUT banks' rows are full, and the buffers behind their clock gates
# were legalized up to 44 um away, which took the slow-corner insertion
# delay to 353.1 ps. A gate beside its single macro pin drives it directly.
set single_pin_gate_buffered 0
