export DESIGN_NAME = iocaste_nct
export PLATFORM = asap7
export CORE_AREA = 5.076 5.13 342.036 89.37
export DIE_AREA = 0 0 347.112 94.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
