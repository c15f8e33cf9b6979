# Flow settings that miss the floorplan targets

export DESIGN_NAME = urson_bru
export PLATFORM = asap7
export CORE_TARGET_UTILIZATION = 60
export CORE_ASPECT = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
