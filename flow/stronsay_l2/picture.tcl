# Picture of the placed top: partitions, port strips, hub and register block in their own colours

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The image is drawn by the GUI, which runs the commands below and closes again.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  select -type Inst -name "gen_port*u_req*" -highlight 0
  select -type Inst -name "gen_port*u_rsp*" -highlight 1
  select -type Inst -name "u_hub*" -highlight 2
  select -type Inst -name "u_regs*" -highlight 3
  save_image -width 1000 $::env(IMAGE)
} false
