# Layout picture

read_db $::env(PICTURE_DB)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -width 1400 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
