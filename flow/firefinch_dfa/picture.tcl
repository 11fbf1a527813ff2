# Top layout picture

read_db $::env(PICTURE_DB)
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
