# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells, wires and the power grid, without the fillers' clutter
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
save_image -resolution $::env(RESOLUTION) $::env(OUT)
