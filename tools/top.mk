# Top level: synthesis with the slice as a black box, given by its timing view

# $(call top_synthesize,RTL,SDC,SLICE_LIB,OUT_DIR,LOG)
top_synthesize = TOP_RTL='$(1)' TOP_SDC='$(2)' SLICE_LIB_SS='$(3)' PLATFORM_DIR='$(PLATFORM)' \
	L2PC_MODE=flow $(SYNTH) tools/top_synth.tcl $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# repair of the routed top on extracted wires, a step of the layout tool's own
TOP_ROUTE_REPAIR := tools/top_route_repair.tcl

# the 1.2 GHz grade's, which aims above zero setup slack
G1200_TOP_ROUTE_REPAIR := tools/g1200_top_route_repair.tcl
