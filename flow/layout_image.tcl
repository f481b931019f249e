read_db $::env(IMAGE_ODB)

# single cells are below a pixel at this size, so the placement density map
# stands in for them
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE_PNG)
