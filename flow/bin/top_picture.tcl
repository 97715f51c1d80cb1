# Renders the top's final database to a PNG with OpenROAD's viewer, for the README: the bands and the PLL
# as their abstracts, the top's own cells and signal wires, supplies and the upper metals left out.
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/bin/top_picture.tcl
# with ODB (database) and OUT (PNG) in the environment.
read_db $::env(ODB)
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
  [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
# 5 um a pixel: about 560 x 820 pixels for the top.
save_image -resolution 5 -area $area $::env(OUT)
exit
