# Placed database as DEF, for sign-off and for OpenROAD

read_db $::env(ODB)
write_def $::env(DEF)
