# Clock-path slew limit of 20 ps (ps units), well below what the routed tree gives at the typical corner
set_max_transition 20 -clock_path [all_clocks]
