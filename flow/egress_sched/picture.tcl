# ==============================================================================
# picture.tcl : layout picture of an egress_sched stage
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(PICTURE_DEF)

save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE_PNG)
