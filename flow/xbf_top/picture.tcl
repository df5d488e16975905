# ============================================================================
# picture.tcl : layout and congestion pictures of one stage
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set quiet {
  -display_option {Instances/Physical/* false}
  -display_option {Misc/Instances/names false}
}
save_image -resolution 2.0 {*}$quiet $::env(PICTURE_PNG)

if {[info exists ::env(PICTURE_CONGESTION)]} {
  set_routing_layers -signal met1-met5
  global_route -allow_congestion
  save_image -resolution 2.0 {*}$quiet \
    -display_option {Nets/* false} \
    -display_option {Heat Maps/Routing Congestion true} \
    $::env(PICTURE_CONGESTION)
}
