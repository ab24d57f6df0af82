read_db $::env(FLOW_BUILD)/final.odb
set options {}
foreach control {Layers/TopMetal1 Layers/TopMetal2 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 4 {*}$options $::env(FLOW_BUILD)/route.png
