# ============================================================================
# layout_picture.tcl : PNG of a placed or routed level
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

read_kit_views
read_def $::env(PICTURE_DEF)

# Supply wiring covers the cells, so it stays out of the picture
set options [list \
  -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option [list "Tracks/Non Pref" false]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options $::env(PICTURE_PNG)
