# ----------------------------------------------------------------------------
# picture.tcl      Layout picture of a flow database
# ----------------------------------------------------------------------------
# PICTURE_ODB and PICTURE_PNG name the database and the image. The picture is
# drawn without the GUI, which shows the regions, the keep-out and the macros
# over the cells. With PICTURE_ROUTES = 1 the signal wires are drawn too, for
# a routed database.

read_db $::env(PICTURE_ODB)

set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES) eq "1"}]

save_image -width 1400 \
  -display_option [list Nets/Signal [expr {$routes ? "true" : "false"}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(PICTURE_PNG)
