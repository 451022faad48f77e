# Functional constraints with the SRAM pins' guard bands, read by the hooks from the clock tree on
source $::env(LP_FUNC_SDC)
source $::env(LP_SRAM_MARGINS_SDC)
