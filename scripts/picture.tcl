# picture of a layout from its DEF, for the open tool's viewer
foreach lef [split $::env(LEF_FILES)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)


# cells and macros without the supply straps
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} $::env(PICTURE)
