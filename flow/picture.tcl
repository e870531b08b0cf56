# Layout picture of a DEF: cells, macros, pins and the straps, without signal wires and rails

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The image is drawn by the GUI, which runs the commands below and closes again.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/V1" visible false
  gui::set_display_controls "Layers/V2" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $::env(IMAGE)
} false
