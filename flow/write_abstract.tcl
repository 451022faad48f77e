# Abstract of the routed block

read_db $::env(ODB)
write_abstract_lef {*}$::env(ABSTRACT_OPTIONS) $::env(LEF)
