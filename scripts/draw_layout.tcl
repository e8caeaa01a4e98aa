# Draws a layout database as the flow's stages draw their pictures: 600
# pixels wide, supply nets and instance names hidden.
#   DRAW_DB=build/tmu_slice/route.odb DRAW_PNG=runs/picture.png \
#     openroad -threads 2 -no_init -no_splash -exit scripts/draw_layout.tcl
foreach name {DRAW_DB DRAW_PNG} {
  if {![info exists ::env($name)]} {
    puts stderr "draw_layout: $name is not set"
    exit 1
  }
}
read_db $::env(DRAW_DB)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(DRAW_PNG)
if {![file exists $::env(DRAW_PNG)]} {
  puts stderr "draw_layout: no picture written"
  exit 1
}
