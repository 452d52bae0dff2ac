# Congestion picture

# Route again with the level's setup
puts "picture: congestion of $::env(PICTURE_ODB)"
read_db $::env(PICTURE_ODB)
source $::env(PICTURE_ROUTE_SETUP)
set_routing_layers -signal met1-$::env(PICTURE_TOP_LAYER) -clock met1-$::env(PICTURE_TOP_LAYER)
global_route -allow_congestion

# Draw the congestion map over the cells
save_image -width 900 -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
