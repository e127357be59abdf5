# ==============================================================================
# floorplan_bad.mk: flow settings with planted faults
# ==============================================================================

# Outline other than the frozen one, signals allowed onto TopMetal1
export CORE_WIDTH        = 2116.8
export CORE_HEIGHT       = 1410.6
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
