# ROUTE REPAIR
# Setup is repaired on the global routes before hold.
set ROUTE_REPAIR {setup hold}
