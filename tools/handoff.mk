# HAND-OFF VIEWS
# GDS, netlist, parasitics, the three mode constraints, the pin order, the LEF abstract cut to
# the L, and a Liberty model for each mode at SS and FF, each written by the router in a
# session of its own.
HANDOFF_DIR  = $(BUILD)/handoff
HANDOFF_RUN  = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -threads 2 -no_init -exit

.PHONY: handoff
handoff: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/views
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/albacore_duc.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/albacore_duc.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/albacore_duc.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(HANDOFF_DIR)/
	awk '/^PINS/,/^END PINS/' $(FLOW_RESULTS)/6_final.def \
		| awk '/^    - /{name=$$2} /LAYER/{layer=$$3} /FIXED|PLACED/{print name, layer, $$3/1000, $$4/1000}' \
		> $(HANDOFF_DIR)/pin_order.txt
	test -s $(HANDOFF_DIR)/pin_order.txt
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(FLOW_RESULTS)/6_final.odb \
		$(HANDOFF_DIR)/views/abstract.lef > $(HANDOFF_DIR)/views/abstract.tcl
	$(HANDOFF_RUN) $(HANDOFF_DIR)/views/abstract.tcl > $(HANDOFF_DIR)/views/abstract.log 2>&1
	python3 scripts/lef_outline.py $(HANDOFF_DIR)/views/abstract.lef $(HANDOFF_DIR)/albacore_duc.lef
	@for mode in func shift capture; do grep -v '^set_driving_cell' constraints/$$mode.sdc > $(HANDOFF_DIR)/views/$$mode.sdc; done
	@for mode in func shift capture; do for corner in slow fast; do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  VIEW_SDC=$(HANDOFF_DIR)/views/$$mode.sdc VIEW_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_RUN) flow/handoff_views.tcl > $(HANDOFF_DIR)/views/$$mode.$$corner.log 2>&1 & \
	done; done; wait
	@status=0; for mode in func shift capture; do for tag in ss ff; do \
	  test -s $(HANDOFF_DIR)/albacore_duc_$${mode}_$$tag.lib || { echo "missing view $$mode $$tag"; status=1; }; \
	done; done; exit $$status
	ls $(HANDOFF_DIR)
