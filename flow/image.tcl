# Picture of a stage's block, without the supply nets

read_db $::env(RESULTS_DIR)/$::env(IMAGE_INPUT)
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(IMAGE)
