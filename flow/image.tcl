# Picture of the placed block, without the supply nets

read_db $::env(RESULTS_DIR)/3_place.odb
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(IMAGE)
