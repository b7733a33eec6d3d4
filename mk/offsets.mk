# MACRO CLOCK OFFSETS
# The offset sweep and the planned against achieved table, one session a corner on a routed database and
# its extracted SPEF. Both default to the post-route repair's database and write their tables into spec/
# and doc/, which are committed.
OFFSET_DATABASE ?= $(FLOW_BUILD)/final.odb
OFFSET_SPEF ?= $(FLOW_BUILD)/eco/final.spef
OFFSET_THREADS ?= 2
OFFSET_BUILD ?= build/offsets
OFFSET_RUN = FLOW_THREADS=$(OFFSET_THREADS) OFFSET_DATABASE=$(OFFSET_DATABASE) \
	openroad -no_init -no_splash -threads $(OFFSET_THREADS) -exit flow/offsets.tcl

# One session of flow/offsets.tcl: $(1) corner, $(2) 1 to sweep, $(3) records file
define offset_session
	OFFSET_CORNER=$(1) OFFSET_SWEEP=$(2) OFFSET_SPEF=$(OFFSET_SPEF) OFFSET_OUTPUT=$(3) $(OFFSET_RUN) \
	  > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }
endef

.PHONY: offset-sweep offset-table offset-fault

offset-sweep:
	mkdir -p $(OFFSET_BUILD)
	rm -f $(OFFSET_BUILD)/sweep_slow.txt $(OFFSET_BUILD)/sweep_fast.txt
	$(call offset_session,slow,1,$(OFFSET_BUILD)/sweep_slow.txt)
	$(call offset_session,fast,1,$(OFFSET_BUILD)/sweep_fast.txt)
	python3 flow/offset_report.py sweep $(OFFSET_BUILD)/sweep_slow.txt $(OFFSET_BUILD)/sweep_fast.txt \
	  spec/offset_sweep.rst

offset-table:
	mkdir -p $(OFFSET_BUILD)
	rm -f $(OFFSET_BUILD)/table_slow.txt $(OFFSET_BUILD)/table_fast.txt
	$(call offset_session,slow,0,$(OFFSET_BUILD)/table_slow.txt)
	$(call offset_session,fast,0,$(OFFSET_BUILD)/table_fast.txt)
	python3 flow/offset_report.py table $(OFFSET_BUILD)/table_slow.txt $(OFFSET_BUILD)/table_fast.txt \
	  spec/offset_table.rst doc/offset_table.md doc/interface_slack.rst

# A session given a SPEF that does not exist must stop and name it, and write no records.
offset-fault:
	mkdir -p $(OFFSET_BUILD)
	rm -f $(OFFSET_BUILD)/fault_slow.txt
	if OFFSET_CORNER=slow OFFSET_SWEEP=0 OFFSET_OUTPUT=$(OFFSET_BUILD)/fault_slow.txt \
	  OFFSET_SPEF=$(OFFSET_BUILD)/missing.spef $(OFFSET_RUN) > $(OFFSET_BUILD)/fault_slow.log 2>&1; then \
	  echo "the offset session ran without its SPEF"; exit 1; fi
	grep -q "no file $(OFFSET_BUILD)/missing.spef.slow" $(OFFSET_BUILD)/fault_slow.log
	test ! -e $(OFFSET_BUILD)/fault_slow.txt
	@echo "the offset session stopped on the missing SPEF as it must"
