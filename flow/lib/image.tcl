source flow/lib/common.tcl

load_stage 7_detail_place {slow}
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [report_file placement.png]
