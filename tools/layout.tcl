# REPAIR
# Repair goes on to close every end within reach while the worst end stays missed. Without it, a design
# whose worst path is out of reach stops repair early, and placed ends that repair can close stay missed.
set_opt_config -close_reachable 1
