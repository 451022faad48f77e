# Layout settings that go with wrong_orientation.def
export DIE_AREA = 0 0 175.50 87.75
export CORE_AREA = 2.16 1.08 173.34 86.67
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
