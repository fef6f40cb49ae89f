# Picture of a placed or routed layout

source [file join [file dirname [info script]] read_layout.tcl]

# Hide the upper power layers so that cells and signal wires show
set options {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# Shade a heat map where one is asked for, such as "Placement Density" or "Routing Congestion"
if {[info exists ::env(LAYOUT_HEAT_MAP)] && $::env(LAYOUT_HEAT_MAP) ne ""} {
  lappend options -display_option [list "Heat Maps/$::env(LAYOUT_HEAT_MAP)" true]
}

# Save a picture about 1,000 pixels wide, or as wide as LAYOUT_PIXELS asks
set pixels 1000
if {[info exists ::env(LAYOUT_PIXELS)]} {
  set pixels $::env(LAYOUT_PIXELS)
}
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / double($pixels)}] {*}$options $::env(LAYOUT_PNG)
puts "Picture: $::env(LAYOUT_PNG)"
