# ============================================================================
# picture.tcl : layout and congestion pictures of one stage
# ============================================================================
set design  $::env(DESIGN)
set stage   $::env(STAGE)
set results $::env(RESULTS)
source flow/$design/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results/$stage.def

set quiet {
  -display_option {Instances/Physical/* false}
  -display_option {Misc/Instances/names false}
}
save_image -resolution 2.0 {*}$quiet $results/$stage.png

# cells without the grid, and congestion of a trial global route
if {[info exists ::env(PICTURE_CONGESTION)]} {
  save_image -resolution 2.0 {*}$quiet \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $results/$stage.cells.png

  set_routing_layers -signal $routing_layers
  global_route -allow_congestion
  save_image -resolution 2.0 {*}$quiet \
    -display_option {Nets/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $results/$stage.congestion.png
}
