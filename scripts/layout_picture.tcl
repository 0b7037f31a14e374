#===========================================================================
# layout_picture.tcl
# Small picture of the final layout
#===========================================================================

# Usage: LAYOUT_DEF, LAYOUT_LEFS and PICTURE (a .png path), in the open
# router without -gui and with QT_QPA_PLATFORM=offscreen. Under -gui, or
# without a width, the image is not written (GUI-0078).

set picture_width 800

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and the top two signal layers, without fill
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach control {Instances/Physical/Fill\ cell Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}

save_image -width $picture_width {*}$options $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
    puts "layout_picture: FAIL, no image written"
    exit 1
}
puts "layout_picture: $::env(PICTURE)"
