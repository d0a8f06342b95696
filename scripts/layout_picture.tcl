# usage: openroad -no_splash -exit scripts/layout_picture.tcl, with DEF, PICTURE and the LEF lists in the environment
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEFS) $::env(MACRO_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $file
}
read_def $::env(DEF)

# cells, macros and pins; routing and power are left out so the placement stays readable
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
