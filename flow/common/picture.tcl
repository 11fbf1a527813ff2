# Layout for the picture

read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
