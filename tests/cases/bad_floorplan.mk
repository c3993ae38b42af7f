# ------------------------------------------------------------------
# bad_floorplan.mk     settings with a signal layer above Metal5
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
