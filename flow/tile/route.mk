# Tile routing and final settings

include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# Global route
# The global route's repair holds slew and capacitance 20% inside their limits, as the top's does.
# Without a margin, a BUFx10 with 80 loads in u_cpdrv read 0.330 ns of slew at FF in sign-off
# (limit 0.32 ns) once the cluster inputs' hold margin had added its cells (runs/tile_input_margin.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Detailed routing starts only when global routing leaves setup within this many ps of zero and hold met.
export TILE_GRT_SETUP_LIMIT = -30
export TILE_GRT_HOLD_LIMIT = 0
