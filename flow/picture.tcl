# ============================================================================
# picture.tcl : layout picture of a placed or routed DEF
# ============================================================================

# Run in openroad (without -gui) with QT_QPA_PLATFORM=offscreen:
#   openroad -exit flow/picture.tcl
# with FLOW_SETUP, DEF_FILE and IMAGE_FILE set, and optionally IMAGE_MODE.
# IMAGE_MODE is "layout" (default), "density" or "supply".

set def_file    $::env(DEF_FILE)
set image_file  [file normalize $::env(IMAGE_FILE)]
set image_mode  [expr {[info exists ::env(IMAGE_MODE)] ? $::env(IMAGE_MODE) : "layout"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

# Libraries from the flow's set-up
source $::env(FLOW_SETUP)
read_lef $::setup(tech_lef)
foreach lef [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $lef
}
read_def $def_file

# Display
# The commands run once the offscreen window is up, as gui::show sources them.
proc draw_picture {} {
  global image_file image_mode image_width
  gui::fit
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  switch $image_mode {
    density {
      gui::set_display_controls "Layers/*" visible false
      gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    supply {
      gui::set_display_controls "Instances/*" visible false
      gui::set_display_controls "Layers/*" visible false
      foreach layer {M1 M2 M4 M5 M6 M7 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible true
      }
      gui::set_display_controls "Nets/Signal" visible false
    }
    default {
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
    }
  }

  save_image -width $image_width $image_file
}

gui::show draw_picture false
