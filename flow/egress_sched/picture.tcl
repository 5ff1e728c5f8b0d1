# ==============================================================================
# picture.tcl : layout picture of an egress_sched stage
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(PICTURE_DEF)

# um per pixel; the README's picture is drawn coarser to stay small
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE_PNG)
