source [file join [file dirname [info script]] views.tcl]

read_db $pnr_dir/final.odb

# A small picture of the routed block for the README: the signal wires of
# M2 to M7 and the macros, without the power grid and the fill.
proc save_route_picture {} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 560 $::pnr_dir/final.png
}

gui::show save_route_picture false
