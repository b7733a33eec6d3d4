# Suni-TRC build entry points; each area keeps its targets in mk/.

.PHONY: all help
all: place

include $(sort $(wildcard mk/*.mk))

help:
	@echo "make bench | model | model-test | synth | place | stitch | clock-tree | repair | shift-hold | global-route | route | gds | signoff | checks | check-targets"
