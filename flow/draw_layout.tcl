# Layout picture for the README

# Read the kit and macro views, then the final layout
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw without the supply nets, which hide the cells
save_image -resolution 3.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
