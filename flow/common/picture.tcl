foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set hidden {}
foreach option {Nets/Power Nets/Ground Blockages/Routing Tracks/Pref Tracks/Non\ Pref} {
  lappend hidden -display_option [list $option false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
