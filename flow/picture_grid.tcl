# Power grid pictures

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw each part alone, to be laid over each other at their own opacity
# The viewer keeps the display controls of one save_image for the next, so
# every part sets each group it uses. The followpin rails on M1 and M2 would
# fill every row at this scale and are left out. Layers named in MESH_LAYERS
# are drawn on their own, so that a dense top mesh can be laid over the
# cells at a lower opacity.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}]
set mesh_layers [expr {[info exists ::env(MESH_LAYERS)] ? $::env(MESH_LAYERS) : ""}]
set followpin_layers {M1 V1 M2}
set every_layer {{Layers/*} true}
set no_net {{Nets/*} false}
set cells_only {{Instances/*} true {Instances/Physical/Fill cell} false \
  {Misc/Instances/Pins} false {Misc/Instances/Names} false {Shape Types/Pins} false}
set no_cell {{Instances/*} false {Misc/Instances/Names} false {Shape Types/Pins} false}

# Choose the controls of each part
set parts [dict create]
dict set parts cells [dict merge $every_layer $no_net $cells_only]
dict set parts signals [dict merge $every_layer $no_net $no_cell {Nets/Signal true Nets/Clock true}]
set grid [dict merge $every_layer $no_net $no_cell {Nets/Power true Nets/Ground true}]
foreach layer [concat $followpin_layers $mesh_layers] {
  dict set grid Layers/$layer false
}
dict set parts grid $grid
if {$mesh_layers ne ""} {
  set mesh [dict merge {{Layers/*} false} $no_net $no_cell {Nets/Power true Nets/Ground true}]
  foreach layer $mesh_layers {
    dict set mesh Layers/$layer true
  }
  dict set parts mesh $mesh
}

# Save each part
dict for {part controls} $parts {
  set options {}
  dict for {control value} $controls {
    lappend options -display_option [list $control $value]
  }
  set image $::env(IMAGE_PREFIX)_$part.png
  save_image -width $width {*}$options $image
  puts "picture: $part, $image"
}
