# Layout pictures

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)
set name [file rootname [file tail $::env(IMAGE_DEF)]]

# Draw the whole die
save_image -resolution 0.5 $::env(IMAGE_OUT)/$name.png

# Draw the grid above the lanes alone
set options {}
foreach control {Layers/* Instances/*} { lappend options -display_option [list $control false] }
foreach layer {M7 V7 M8 V8 M9} { lappend options -display_option [list Layers/$layer true] }
save_image -resolution 0.5 {*}$options $::env(IMAGE_OUT)/${name}_grid.png
