# ==============================================================================
# dholak_od_compact.common.toml  Compact derivative layout and feed points
# ==============================================================================

include = ["signoff/dholak_od.design.toml"]

[files]
synth = "build/dholak_od_compact/synth.v"
def   = "build/dholak_od_compact/final.def"
gds   = "build/dholak_od_compact/final.gds"

# ------------------------------------------------------------------------------
# Frozen against the derivative's own frame
# ------------------------------------------------------------------------------

# Outline, ports, pin shapes and order, and the 22 macro places of the
# derivative as first released, written by scripts/frame_def.py
[frozen]
start = "signoff/frame_compact.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# As in the main line: the spare_* cells are in the layout only, drive no
# net, and their flops' outputs reach only scan inputs held off by scan_en.
# The project's spare check (make check_spares) holds them to the plan.

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points where the chip's upper mesh, horizontal straps on a 21.6 um
# pitch from 10.8 um up, lands on the block's M7 straps. Written by
# scripts/feed_points.py from the derivative's power grid DEF.
[power]
sources.VDD = [
  ["M7", 4.832, 10.8], ["M7", 15.632, 10.8], ["M7", 26.432, 10.8], ["M7", 37.232, 10.8], ["M7", 48.032, 10.8], ["M7", 58.832, 10.8], ["M7", 69.632, 10.8], ["M7", 80.432, 10.8], ["M7", 91.232, 10.8], ["M7", 102.032, 10.8], ["M7", 112.832, 10.8], ["M7", 123.632, 10.8], ["M7", 134.432, 10.8], ["M7", 145.232, 10.8], ["M7", 156.032, 10.8],
  ["M7", 4.832, 32.4], ["M7", 15.632, 32.4], ["M7", 26.432, 32.4], ["M7", 37.232, 32.4], ["M7", 48.032, 32.4], ["M7", 58.832, 32.4], ["M7", 69.632, 32.4], ["M7", 80.432, 32.4], ["M7", 91.232, 32.4], ["M7", 102.032, 32.4], ["M7", 112.832, 32.4], ["M7", 123.632, 32.4], ["M7", 134.432, 32.4], ["M7", 145.232, 32.4], ["M7", 156.032, 32.4],
  ["M7", 4.832, 54], ["M7", 15.632, 54], ["M7", 26.432, 54], ["M7", 37.232, 54], ["M7", 48.032, 54], ["M7", 58.832, 54], ["M7", 69.632, 54], ["M7", 80.432, 54], ["M7", 91.232, 54], ["M7", 102.032, 54], ["M7", 112.832, 54], ["M7", 123.632, 54], ["M7", 134.432, 54], ["M7", 145.232, 54], ["M7", 156.032, 54],
  ["M7", 4.832, 75.6], ["M7", 15.632, 75.6], ["M7", 26.432, 75.6], ["M7", 37.232, 75.6], ["M7", 48.032, 75.6], ["M7", 58.832, 75.6], ["M7", 69.632, 75.6], ["M7", 80.432, 75.6], ["M7", 91.232, 75.6], ["M7", 102.032, 75.6], ["M7", 112.832, 75.6], ["M7", 123.632, 75.6], ["M7", 134.432, 75.6], ["M7", 145.232, 75.6], ["M7", 156.032, 75.6],
  ["M7", 4.832, 97.2], ["M7", 15.632, 97.2], ["M7", 26.432, 97.2], ["M7", 37.232, 97.2], ["M7", 48.032, 97.2], ["M7", 58.832, 97.2], ["M7", 69.632, 97.2], ["M7", 80.432, 97.2], ["M7", 91.232, 97.2], ["M7", 102.032, 97.2], ["M7", 112.832, 97.2], ["M7", 123.632, 97.2], ["M7", 134.432, 97.2], ["M7", 145.232, 97.2], ["M7", 156.032, 97.2],
  ["M7", 4.832, 118.8], ["M7", 15.632, 118.8], ["M7", 26.432, 118.8], ["M7", 37.232, 118.8], ["M7", 48.032, 118.8], ["M7", 58.832, 118.8], ["M7", 69.632, 118.8], ["M7", 80.432, 118.8], ["M7", 91.232, 118.8], ["M7", 102.032, 118.8], ["M7", 112.832, 118.8], ["M7", 123.632, 118.8], ["M7", 134.432, 118.8], ["M7", 145.232, 118.8], ["M7", 156.032, 118.8],
  ["M7", 4.832, 140.4], ["M7", 15.632, 140.4], ["M7", 26.432, 140.4], ["M7", 37.232, 140.4], ["M7", 48.032, 140.4], ["M7", 58.832, 140.4], ["M7", 69.632, 140.4], ["M7", 80.432, 140.4], ["M7", 91.232, 140.4], ["M7", 102.032, 140.4], ["M7", 112.832, 140.4], ["M7", 123.632, 140.4], ["M7", 134.432, 140.4], ["M7", 145.232, 140.4], ["M7", 156.032, 140.4],
  ["M7", 4.832, 162], ["M7", 15.632, 162], ["M7", 26.432, 162], ["M7", 37.232, 162], ["M7", 48.032, 162], ["M7", 58.832, 162], ["M7", 69.632, 162], ["M7", 80.432, 162], ["M7", 91.232, 162], ["M7", 102.032, 162], ["M7", 112.832, 162], ["M7", 123.632, 162], ["M7", 134.432, 162], ["M7", 145.232, 162], ["M7", 156.032, 162],
]
sources.VSS = [
  ["M7", 4.16, 10.8], ["M7", 14.96, 10.8], ["M7", 25.76, 10.8], ["M7", 36.56, 10.8], ["M7", 47.36, 10.8], ["M7", 58.16, 10.8], ["M7", 68.96, 10.8], ["M7", 79.76, 10.8], ["M7", 90.56, 10.8], ["M7", 101.36, 10.8], ["M7", 112.16, 10.8], ["M7", 122.96, 10.8], ["M7", 133.76, 10.8], ["M7", 144.56, 10.8], ["M7", 155.36, 10.8],
  ["M7", 4.16, 32.4], ["M7", 14.96, 32.4], ["M7", 25.76, 32.4], ["M7", 36.56, 32.4], ["M7", 47.36, 32.4], ["M7", 58.16, 32.4], ["M7", 68.96, 32.4], ["M7", 79.76, 32.4], ["M7", 90.56, 32.4], ["M7", 101.36, 32.4], ["M7", 112.16, 32.4], ["M7", 122.96, 32.4], ["M7", 133.76, 32.4], ["M7", 144.56, 32.4], ["M7", 155.36, 32.4],
  ["M7", 4.16, 54], ["M7", 14.96, 54], ["M7", 25.76, 54], ["M7", 36.56, 54], ["M7", 47.36, 54], ["M7", 58.16, 54], ["M7", 68.96, 54], ["M7", 79.76, 54], ["M7", 90.56, 54], ["M7", 101.36, 54], ["M7", 112.16, 54], ["M7", 122.96, 54], ["M7", 133.76, 54], ["M7", 144.56, 54], ["M7", 155.36, 54],
  ["M7", 4.16, 75.6], ["M7", 14.96, 75.6], ["M7", 25.76, 75.6], ["M7", 36.56, 75.6], ["M7", 47.36, 75.6], ["M7", 58.16, 75.6], ["M7", 68.96, 75.6], ["M7", 79.76, 75.6], ["M7", 90.56, 75.6], ["M7", 101.36, 75.6], ["M7", 112.16, 75.6], ["M7", 122.96, 75.6], ["M7", 133.76, 75.6], ["M7", 144.56, 75.6], ["M7", 155.36, 75.6],
  ["M7", 4.16, 97.2], ["M7", 14.96, 97.2], ["M7", 25.76, 97.2], ["M7", 36.56, 97.2], ["M7", 47.36, 97.2], ["M7", 58.16, 97.2], ["M7", 68.96, 97.2], ["M7", 79.76, 97.2], ["M7", 90.56, 97.2], ["M7", 101.36, 97.2], ["M7", 112.16, 97.2], ["M7", 122.96, 97.2], ["M7", 133.76, 97.2], ["M7", 144.56, 97.2], ["M7", 155.36, 97.2],
  ["M7", 4.16, 118.8], ["M7", 14.96, 118.8], ["M7", 25.76, 118.8], ["M7", 36.56, 118.8], ["M7", 47.36, 118.8], ["M7", 58.16, 118.8], ["M7", 68.96, 118.8], ["M7", 79.76, 118.8], ["M7", 90.56, 118.8], ["M7", 101.36, 118.8], ["M7", 112.16, 118.8], ["M7", 122.96, 118.8], ["M7", 133.76, 118.8], ["M7", 144.56, 118.8], ["M7", 155.36, 118.8],
  ["M7", 4.16, 140.4], ["M7", 14.96, 140.4], ["M7", 25.76, 140.4], ["M7", 36.56, 140.4], ["M7", 47.36, 140.4], ["M7", 58.16, 140.4], ["M7", 68.96, 140.4], ["M7", 79.76, 140.4], ["M7", 90.56, 140.4], ["M7", 101.36, 140.4], ["M7", 112.16, 140.4], ["M7", 122.96, 140.4], ["M7", 133.76, 140.4], ["M7", 144.56, 140.4], ["M7", 155.36, 140.4],
  ["M7", 4.16, 162], ["M7", 14.96, 162], ["M7", 25.76, 162], ["M7", 36.56, 162], ["M7", 47.36, 162], ["M7", 58.16, 162], ["M7", 68.96, 162], ["M7", 79.76, 162], ["M7", 90.56, 162], ["M7", 101.36, 162], ["M7", 112.16, 162], ["M7", 122.96, 162], ["M7", 133.76, 162], ["M7", 144.56, 162], ["M7", 155.36, 162],
]
