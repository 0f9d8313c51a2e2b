# Routed layout picture of a level, without the supply nets
read_db $::env(PICTURE_DB)
if {[info commands gui::show] eq ""} {
  error "no picture: this OpenROAD has no GUI"
}
set ::picture_file $::env(PICTURE_FILE)
set ::picture_resolution $::env(PICTURE_RESOLUTION)
gui::show "source flow/scripts/routed_view.tcl" false
if {![file exists $::picture_file]} {
  error "no picture written to $::picture_file"
}
