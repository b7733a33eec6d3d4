# GDS
GDS_BUILD := $(FLOW_BUILD)/gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py
DIE_WIDTH := $(shell sed -n 's/^set die_width //p' flow/settings.tcl)
DIE_HEIGHT := $(shell sed -n 's/^set die_height //p' flow/settings.tcl)

.PHONY: gds gds-check-fault

gds: $(FLOW_BUILD)/final.gds

$(GDS_BUILD):
	mkdir -p $@

# The kit's seal ring script lays its width along y, so it is given the die's height as width. The
# fill step stops if the ring does not match the die area of the DEF.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream.py flow/fill.py flow/settings.tcl | $(FLOW_BUILD)/logs $(GDS_BUILD)
	$(PYTHON_EXE) flow/stream.py $(FLOW_BUILD)/final.def $(GDS_BUILD)/stream.gds > $(FLOW_BUILD)/logs/gds_stream.log 2>&1
	$(SEAL_RING_RUN) -rd input=$(GDS_BUILD)/stream.gds -rd output=$(GDS_BUILD)/sealed.gds \
	  -rd width=$(DIE_HEIGHT) -rd height=$(DIE_WIDTH) > $(FLOW_BUILD)/logs/gds_seal_ring.log 2>&1
	$(PYTHON_EXE) flow/fill.py $(GDS_BUILD)/sealed.gds $(GDS_BUILD)/filled.gds $(FLOW_THREADS) > $(FLOW_BUILD)/logs/gds_fill.log 2>&1
	mv $(GDS_BUILD)/filled.gds $@

# The stream must fail on a DEF whose wiring names vias that no view defines, and the fill on a seal
# ring laid across the die.
gds-check-fault: $(FLOW_BUILD)/final.odb | $(GDS_BUILD)
	sed '/^VIAS/,/^END VIAS/s/^\( *- [^ ]*\)/\1_undefined/' $(FLOW_BUILD)/final.def > $(GDS_BUILD)/fault.def
	if $(PYTHON_EXE) flow/stream.py $(GDS_BUILD)/fault.def $(GDS_BUILD)/fault.gds > $(GDS_BUILD)/fault_stream.log 2>&1; then \
	  echo "the stream passed a DEF with undefined vias"; exit 1; fi
	grep ERROR $(GDS_BUILD)/fault_stream.log | head -3
	$(PYTHON_EXE) flow/stream.py $(FLOW_BUILD)/final.def $(GDS_BUILD)/fault.gds > $(GDS_BUILD)/fault_stream.log 2>&1
	$(SEAL_RING_RUN) -rd input=$(GDS_BUILD)/fault.gds -rd output=$(GDS_BUILD)/fault_sealed.gds \
	  -rd width=$(DIE_WIDTH) -rd height=$(DIE_HEIGHT) > $(GDS_BUILD)/fault_seal_ring.log 2>&1
	if $(PYTHON_EXE) flow/fill.py $(GDS_BUILD)/fault_sealed.gds $(GDS_BUILD)/fault_filled.gds 1 > $(GDS_BUILD)/fault_fill.log 2>&1; then \
	  echo "the fill passed a seal ring that misses the die"; exit 1; fi
	grep ERROR $(GDS_BUILD)/fault_fill.log
