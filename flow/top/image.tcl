foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options {}
foreach layer {M8 M9 V7 V8 V9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
set power [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
lappend options -display_option [list Nets/Power $power] -display_option [list Nets/Ground $power]
# Cells are drawn only from about 0.15 um a pixel on.
save_image -resolution 0.15 {*}$options $::env(IMAGE_PNG)
