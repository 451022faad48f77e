# After global placement: spares first, so that the chains take their flops

source $::env(SPARE_TCL)

source $::env(BASE_POST_GLOBAL_PLACE_TCL)
