# Layout picture

# Draw the layout
puts "picture: drawing $::env(PICTURE_ODB)"
read_db $::env(PICTURE_ODB)
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
