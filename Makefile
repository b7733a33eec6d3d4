# Suni-TRC build entry points; each area keeps its targets in mk/.

.PHONY: all help
all: place

include $(sort $(wildcard mk/*.mk))

help:
	@echo "make bench | model | model-test | synth | floorplan | place | place-check | early | ci-signoff | signoff"
