source [file join [file dirname [info script]] views.tcl]

read_db $pnr_dir/place.odb

# A small picture for the README: the placement density in 4 um bins, the
# macros and the pins, without the power grid. Single cells are below a pixel
# at this size.
proc save_placement_picture {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::fit
  save_image -width 560 $::pnr_dir/place.png
}

gui::show save_placement_picture false
