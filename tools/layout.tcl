# REPAIR
# Repair goes on to close every end within reach while the worst end stays missed. Without it, a design
# whose worst path is out of reach stops repair early, and placed ends that repair can close stay missed.
set_opt_config -close_reachable 1

# ROUTED REPAIR
# Rounds of repair on extracted wires, each routed and extracted again; a round that loses is undone.
proc routed_repair {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# NET LAYERS
# Holds nets to a range of routing layers, which placement's repair, the routers and later repairs keep to.
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
