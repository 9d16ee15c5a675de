# rb_slice layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def [file join $::env(BUILD_DIR) $stage.def]

# Save the picture
set picture [file normalize [file join $::env(BUILD_DIR) $stage.png]]
file delete $picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
  error "picture: $picture was not written"
}
puts "picture: wrote $picture"
