# Layout picture
#
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with FLOW_DEF and FLOW_PNG set

source flow/settings.tcl
source flow/views.tcl
read_def $::env(FLOW_DEF)

# Draw wide enough that each row is a pixel or more, else the cells are left out; hide the supply nets.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PNG)
