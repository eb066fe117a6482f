# Supply nets are hidden so that the cells and signal wires show.
read_db $::env(PICTURE_DATABASE)
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_FILE)
