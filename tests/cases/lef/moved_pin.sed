# drain_data[0] moved one M5 track (0.048 um) east along the south edge
/^  PIN drain_data\[0\]$/,/^  END drain_data\[0\]$/s/^\( *RECT  *\)18 0 18\.024 0\.084 ;/\118.048 0 18.072 0.084 ;/
