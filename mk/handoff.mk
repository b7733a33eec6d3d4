# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF at both corners and the
# resolved constraints of both modes, all from the final database. The offsets table is make check-targets'.
HANDOFF_DIR := build/handoff
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD_RUN)

.PHONY: handoff

handoff: $(FLOW_BUILD)/final.gds flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=physical $(HANDOFF_RUN) flow/handoff.tcl
	HANDOFF_VIEW=slow $(HANDOFF_RUN) flow/handoff.tcl
	HANDOFF_VIEW=fast $(HANDOFF_RUN) flow/handoff.tcl
	HANDOFF_VIEW=shift $(HANDOFF_RUN) flow/handoff.tcl
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/trc_chip.gds
	for corner in slow fast; do cp $(FLOW_BUILD)/eco/final.spef.$$corner $(HANDOFF_DIR)/trc_chip_$$corner.spef; done
