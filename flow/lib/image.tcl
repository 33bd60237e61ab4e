source flow/lib/common.tcl

# the placement by default; IMAGE_STAGE names another stage's database
set image_stage 7_detail_place
set image_name placement.png
if {[info exists ::env(IMAGE_STAGE)]} {
    set image_stage $::env(IMAGE_STAGE)
    set image_name $image_stage.png
}

load_stage $image_stage {slow}
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [report_file $image_name]
