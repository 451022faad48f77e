# drain_data[0] moved one M5 track (48 DEF units) east along the south edge
/^    - drain_data\[0\] + NET drain_data\[0\] /,/;$/s/^\(        + FIXED ( \)18012 42 ) N ;$/\118060 42 ) N ;/
