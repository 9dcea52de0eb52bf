# Settings of a small case
export MACRO_HALO = 1.5
export SCAN_CHAINS = 16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
