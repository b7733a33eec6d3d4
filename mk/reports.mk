# REPORTS
.PHONY: place-groups

place-groups: build/flow/place.odb
	openroad -no_init -no_splash -threads 4 -exit flow/report_groups.tcl

# UNIT PICTURE
# Named registers of each unit and the readout's drain data path, drawn over the macros of a database.
PICTURE_DATABASE ?= $(FLOW_BUILD)/final.odb
PICTURE_OUTPUT ?= doc/images/units_final.png

.PHONY: unit-picture
unit-picture:
	mkdir -p build/pictures
	PICTURE_DATABASE=$(PICTURE_DATABASE) PICTURE_BOXES=build/pictures/units.txt $(OPENROAD_RUN) flow/unit_picture.tcl
	$(PYTHON_EXE) flow/unit_picture.py build/pictures/units.txt $(PICTURE_OUTPUT)
