gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true

# Fill cells and the Metal1 rails cover the routed core at this scale
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal1" visible false

# Straps hide the cells at this scale
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

set image_file runs/layout.png
if {[info exists ::env(PDW_IMAGE_FILE)] && $::env(PDW_IMAGE_FILE) ne ""} { set image_file $::env(PDW_IMAGE_FILE) }
save_image -resolution 3 [file normalize $image_file]
