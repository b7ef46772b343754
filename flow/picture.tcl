foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).def

# The supply straps and rails cover the core, so they stay hidden and the cells and macros show.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE)
