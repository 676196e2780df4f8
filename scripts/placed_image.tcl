read_db $::env(CHECK_ODB)

# The picture is drawn inside the viewer, which runs the script below.
set script [file join [file dirname $::env(IMAGE)] .placed_image_view.tcl]
set view [open $script w]
puts $view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  # Filler cells cover the rows once routed and would hide the logic
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/TopMetal2" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  if {[info exists ::env(IMAGE_ROUTING)]} {
    foreach layer {Metal2 Metal3 Metal4} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
  }
  gui::set_display_controls "Misc/Instances/*" visible true
  save_image -resolution 3.5 $::env(IMAGE)
}
close $view
gui::show "source $script" false
file delete $script
