# Metal-only ECO, last session: the spliced DEF becomes the database of the flow's final stage

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
write_db $::env(OUT)
