# Picture of the placed design, read from DEF, without the power grid

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.1 {*}$options $::env(IMAGE)
