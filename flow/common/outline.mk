# STRIP OUTLINE
# Shared by both levels: the tile's aspect is chosen so that eight tiles,
# seven channels, the end margins, the spine band and the north margin give
# the strip this width-to-height ratio.
export STRIP_ASPECT       = 8.0
export STRIP_BAND_HEIGHT  = 27.0
export STRIP_CHANNEL      = 6.048
export STRIP_END_MARGIN   = 2.16
export STRIP_NORTH_MARGIN = 2.16
