# RELEASE 1.2 CHANGE
# laypnr reconnects the spare cells on release 1.1's final database and routes the touched nets.
CHANGE_HOOKS = tools/change_route.tcl
CHANGE_STAGE = START_ODB=$(CHANGE_START) ECO_ODB=$(CHANGE_RESULTS)/6_1_fill.odb CHANGE_ROUTE_TCL=tools/change_route.tcl \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/eco_change.tcl > $(CHANGE_LOGS)/eco_change.log 2>&1 \
	|| (tail -30 $(CHANGE_LOGS)/eco_change.log; exit 1)
