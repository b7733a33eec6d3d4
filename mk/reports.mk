# REPORTS
.PHONY: place-groups

place-groups: build/flow/place.odb
	openroad -no_init -no_splash -threads 4 -exit flow/report_groups.tcl
