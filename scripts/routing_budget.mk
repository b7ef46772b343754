# ROUTING BUDGET
BUDGET_STAGE ?= route

.PHONY: budget-uplink_port
budget-uplink_port:
	@test -f $(uplink_port_BUILD)/$(BUDGET_STAGE).odb || { echo "budget-uplink_port: no $(uplink_port_BUILD)/$(BUDGET_STAGE).odb"; exit 1; }
	@env $(uplink_port_LAYOUT_ENV) FLOW_STAGE=$(BUDGET_STAGE) BUDGET_FILE=doc/uplink_port_routing_budget.rst \
	  $(LAYOUT_CHECK_RUN) scripts/routing_budget.tcl > $(uplink_port_BUILD)/logs/budget.log 2>&1 \
	  || { tail -n 20 $(uplink_port_BUILD)/logs/budget.log; exit 1; }
	@echo "budget-uplink_port: doc/uplink_port_routing_budget.rst from $(uplink_port_BUILD)/$(BUDGET_STAGE).odb"
