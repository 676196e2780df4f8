read_db $::env(CHECK_ODB)

# The picture is drawn inside the viewer, which runs the script below.
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 2000}]
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double(max([$die dx], [$die dy])) / [[ord::get_db_block] getDbUnitsPerMicron] / $pixels}]
set script [file join [file dirname $::env(IMAGE)] .placed_image_view.tcl]
set view [open $script w]
puts $view [list set resolution $resolution]
puts $view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  # Filler cells cover the rows once routed and would hide the logic
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/TopMetal2" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true

  # ROUTED VIEW
  # Only supplies use the top metals, so those layers are dimmed to keep the signal wiring readable.
  if {[info exists ::env(IMAGE_ROUTING)]} {
    foreach layer {Metal2 Metal3 Metal4} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Layers/TopMetal1" color "#50505070"
    gui::set_display_controls "Layers/TopMetal2" color "#50505070"
  }
  save_image -resolution $resolution $::env(IMAGE)
}
close $view
gui::show "source $script" false
file delete $script
