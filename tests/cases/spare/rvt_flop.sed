# Spare flop 0 of lane 1 swapped to RVT
s/^\(    - spare_lane1_flop0 SDFHx1_ASAP7_75t_\)L /\1R /
