# Layout picture from a DEF
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, lane regions and the Metal5 and TopMetal1 grid; the cells are too
# small to show at this width, so the density map shows their spread
set hidden {Metal1 Metal2 Metal3 Metal4 TopMetal2}
if { [info exists ::env(PICTURE_HIDDEN_LAYERS)] } {
  set hidden $::env(PICTURE_HIDDEN_LAYERS)
}
set layout_options {}
foreach layer $hidden {
  lappend layout_options -display_option [list "Layers/$layer" false]
}
foreach shapes {Pins "Pin Names"} {
  lappend layout_options -display_option [list "Shape Types/$shapes" false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$layout_options $::env(PICTURE_LAYOUT)

