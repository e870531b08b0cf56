# Picture of the routed top: signal wires on M2 to M7 over the partitions' outlines, the grid's M8 and M9 straps
# left out so that the spine's wiring shows

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::show {
  gui::fit
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/Pad" visible false
  save_image -width 1000 $::env(IMAGE)
} false
