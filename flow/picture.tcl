# Layout picture
#
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with FLOW_DEF and FLOW_PNG set

source flow/settings.tcl
source flow/views.tcl
read_def $::env(FLOW_DEF)

# show cells and SRAMs over a faint grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Pin markers" visible true
save_image -resolution 3.5 $::env(FLOW_PNG)
