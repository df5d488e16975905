# ============================================================================
# settings.tcl : layers of the metal-only change
# ============================================================================

# The changed nets are routed on the lowest three metals, so that via3,
# met4, via4 and met5 keep their masks.
set metal_bottom_layer  met1
set metal_top_layer     met2
set metal_closed_layers {met3 met4 met5}
