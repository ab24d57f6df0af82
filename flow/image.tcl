read_db $::env(FLOW_BUILD)/place.odb
set options {}
foreach control {Layers/Metal4 Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 2 {*}$options $::env(FLOW_BUILD)/place.png
