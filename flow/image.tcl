# Layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and pins, not the supply wiring
set options {}
foreach option {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6
    Layers/V7 Layers/V8 Misc/Instances/Names} {
  lappend options -display_option [list $option false]
}

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image {*}$options -resolution [expr {$width / $image_pixels}] $::env(IMAGE_FILE)
