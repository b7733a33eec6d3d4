# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at the slow and fast corners, netlist, pad list, SPEF at both corners and the
# resolved constraints of both modes, all from the final database. The offsets table is make check-targets'.
HANDOFF_DIR := build/handoff
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD_RUN)

.PHONY: handoff handoff-excerpts

# The checksum list covers every other file of the folder and is written last.
define handoff_checksums
	cd $(HANDOFF_DIR) && find . -type f ! -name 'SHA256SUMS*' | sed 's|^\./||' | LC_ALL=C sort \
	  | xargs sha256sum > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
endef

handoff: $(FLOW_BUILD)/final.gds flow/handoff.tcl flow/handoff_readme.txt
	mkdir -p $(HANDOFF_DIR)
	rm -rf $(HANDOFF_DIR)/SHA256SUMS $(HANDOFF_DIR)/reports
	HANDOFF_VIEW=physical $(HANDOFF_RUN) flow/handoff.tcl
	HANDOFF_VIEW=slow $(HANDOFF_RUN) flow/handoff.tcl
	HANDOFF_VIEW=fast $(HANDOFF_RUN) flow/handoff.tcl
	HANDOFF_VIEW=shift $(HANDOFF_RUN) flow/handoff.tcl
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/trc_chip.gds
	for corner in slow fast; do cp $(FLOW_BUILD)/eco/final.spef.$$corner $(HANDOFF_DIR)/trc_chip_$$corner.spef; done
	{ cat flow/handoff_readme.txt; echo; \
	  echo "Commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "Database $(FLOW_BUILD)/final.odb, sha256 $$(sha256sum < $(FLOW_BUILD)/final.odb | cut -d' ' -f1)"; \
	} > $(HANDOFF_DIR)/README
	$(handoff_checksums)

# Excerpts of a sign-off run's reports, by default those of make signoff. A section whose report is
# missing or unreadable stops the target, unless the run left its check out. make handoff removes the
# excerpts, since they belong to the database of their run, so this target runs after it.
handoff-excerpts: flow/handoff_excerpts.py signoff/trc_chip.toml
	python3 flow/handoff_excerpts.py --config signoff/trc_chip.toml $(SIGNOFF_OUT) $(HANDOFF_DIR)/reports
	$(handoff_checksums)

# The short excerpts of the hand-off's reports are committed in doc/signoff, the worst paths are not.
.PHONY: signoff-excerpts
signoff-excerpts:
	mkdir -p doc/signoff
	for file in index timing_summary power ir_drop drc lvs; do \
	  cp $(HANDOFF_DIR)/reports/$$file.txt doc/signoff/$$file.txt || exit 1; \
	done
