# TESTBENCH
BENCH_BUILD := build/bench
BENCH_THREADS ?= 2
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_FILES := tb/trc_tb_status.sv tb/trc_tb_model.sv tb/trc_chip_tb.sv
BENCH_BINARY := $(BENCH_BUILD)/obj/Vtrc_chip_tb
BENCH_PERIOD := +period_ns=8.695

# Kit models of the pads and cells; the SRAMs take the bench's own models, which also check the write hold
# in scan shift.
KIT_REFERENCE := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_KIT_MODELS := \
	$(KIT_REFERENCE)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REFERENCE)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REFERENCE)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Runs, separated by semicolons; design.json holds the same list.
BENCH_RUNS := \
	+test=registers +read_period_ns=8.8;\
	+test=capture +read_period_ns=8.8;\
	+test=bypass +read_period_ns=8.8;\
	+test=loops +read_period_ns=8.8;\
	+test=overflow +read_period_ns=8.8;\
	+test=fill +read_period_ns=8.8;\
	+test=packets +read_period_ns=8.8;\
	+test=early_stop +read_period_ns=8.8;\
	+test=reset +verilator+rand+reset+2 +verilator+seed+7 +read_period_ns=8.8;\
	+test=workload;\
	+test=no_stall +probe_period_ns=8.8 +read_period_ns=8.8;\
	+test=test_mode +read_period_ns=8.8

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_BINARY)

# BUILD
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_SRAM_MODELS) mk/bench.mk
	mkdir -p $(BENCH_BUILD)/logs
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
		+define+FUNCTIONAL --top-module trc_chip_tb -Mdir $(BENCH_BUILD)/obj \
		$(BENCH_KIT_MODELS) $(BENCH_SRAM_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/logs/build.log 2>&1 \
		|| (tail -30 $(BENCH_BUILD)/logs/build.log; exit 1)

# RUNS
# A run passes when its last line, Verilator's closing report aside, is BENCH PASS.
define bench_run
	name=$$(echo "$(1)" | sed 's/^ *+//; s/  *+/,/g'); \
	log=$(BENCH_BUILD)/logs/$$name.log; \
	start=$$(date +%s.%N); \
	$(BENCH_BINARY) $(1) $(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
		printf 'PASS %-45s %6.1f s\n' "$$name" $$seconds; \
	else \
		printf 'FAIL %-45s %6.1f s  %s\n' "$$name" $$seconds "$$log"; \
		failed=1; \
	fi
endef

bench: $(BENCH_BINARY)
	@failed=0; runs='$(BENCH_RUNS)'; \
	IFS=';'; for run in $$runs; do \
		IFS=' '; $(call bench_run,$$run); \
	done; \
	exit $$failed

bench-one: $(BENCH_BINARY)
	@failed=0; $(call bench_run,$(RUN)); exit $$failed
