# Settings of a small case
export DIE_AREA = 0 0 24.84 12.96
export CORE_AREA = 2.16 2.16 22.68 2.7
export MACRO_HALO = 1.5
export SCAN_CHAINS = 16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
