export DESIGN_NAME = hte_chip
export HTE_UTILIZATION = 60
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
