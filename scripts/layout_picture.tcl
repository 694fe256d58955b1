# Layout picture of a level: openroad -exit with QT_QPA_PLATFORM=offscreen
# Environment: PICTURE_LEFS (technology first), PICTURE_DEF, PICTURE_PNG,
# PICTURE_RESOLUTION (um per pixel)

foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
