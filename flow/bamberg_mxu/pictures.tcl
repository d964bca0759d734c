read_db $::env(PICTURE_ODB)

# PICTURE_RESOLUTION is in um per pixel: 0.35 for the run records, 1.0 for the small picture that
# opens the README.
if {![info exists ::env(PICTURE_RESOLUTION)]} {
  set ::env(PICTURE_RESOLUTION) 0.35
}

# The view is set up inside the GUI's own event loop, so it is passed as a script.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {$::env(PICTURE_VIEW) eq "routed"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
  } elseif {$::env(PICTURE_VIEW) eq "density"} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  } elseif {$::env(PICTURE_VIEW) eq "units"} {
    set group 0
    foreach unit {u_gather u_network u_load u_sequencer u_ring u_sram_*} {
      select -type Inst -name "$unit/*" -highlight $group
      incr group
    }
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
