# SIMULATION CHECKS
CHECKS_BUILD := build/checks
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Both checks run in Icarus, which is four-state and takes the kit's models as they are. Verilator leaves the
# delayed reset of the kit's flop model undriven, so every flop would stay in reset.
ICARUS := iverilog -g2012 -DFUNCTIONAL

.PHONY: checks scan-shift scan-shift-fault scan-shift-hold-fault reset-sim reset-sim-fault reset-sim-final reset-sim-final-fault \
	sram-models sram-models-fault trigger-wrap trigger-wrap-fault

checks: scan-shift scan-shift-fault scan-shift-hold-fault reset-sim reset-sim-fault reset-sim-final reset-sim-final-fault \
	sram-models sram-models-fault trigger-wrap trigger-wrap-fault

# KIT MODELS
# The flop models get a 0.1 ns output delay in a copy. With zero delay a flop behind a deeper clock buffer
# samples the new output of the flop before it, and a chain behind the clock tree loses bits.
CHECKS_CELLS := $(CHECKS_BUILD)/models/sg13g2_stdcell.v
CHECKS_MODELS := $(CHECKS_CELLS) \
	$(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(CHECKS_CELLS): $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v mk/checks.mk
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' $< > $@.tmp
	for cell in sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2; do \
	  sed -n "/^module $$cell /,/^endmodule/p" $@.tmp | grep -q 'buf #0.1 (Q, int_fwire_IQ);' \
	    || { echo "no output delay in the model of $$cell"; exit 1; }; \
	done
	mv $@.tmp $@

# Compile a testbench and its netlist: $(1) work folder, $(2) top module, $(3) sources, $(4) more flags
define icarus_compile
	$(ICARUS) $(4) -I $(1) -s $(2) -o $(1)/$(2).vvp $(3) $(CHECKS_MODELS) > $(1)/compile.log 2>&1 \
	  || { grep -v 'ifnone with an edge' $(1)/compile.log | tail -20; exit 1; }
endef

# Run a compiled testbench: $(1) work folder, $(2) top module, $(3) time-out in seconds
define icarus_run
	timeout $(3) vvp -n $(1)/$(2).vvp > $(1)/simulation.log 2>&1; echo $$? > $(1)/status
	grep -v '\$$finish called' $(1)/simulation.log | tail -40
endef

# SCAN SHIFT
# The chain lengths and ends come from the stitch stage's log of the same run as the database.
SCAN_DATABASE ?= build/flow/final.odb
SCAN_STITCH_LOG ?= build/flow/logs/stitch.log
SCAN_FAULT_CHAIN ?= 4
SCAN_TIMEOUT := 3600
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_FAULT_BUILD := $(CHECKS_BUILD)/scan_shift_fault

# Netlist of the database without physical-only cells, and the chain table: $(1) work folder
define scan_netlist
	test -f $(SCAN_DATABASE) || { echo "no database $(SCAN_DATABASE)"; exit 1; }
	test -f $(SCAN_STITCH_LOG) || { echo "no stitch log $(SCAN_STITCH_LOG)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$(1)/netlist.v \
	  openroad -no_init -no_splash -threads 1 -exit checks/scan_shift/write_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { tail -20 $(1)/netlist.log; exit 1; }
	test -s $(1)/netlist.v
	python3 checks/scan_shift/chains.py $(SCAN_STITCH_LOG) $(1)/chains.svh
	python3 checks/scan_shift/macros.py $(1)/netlist.v $(1)/macros.svh
endef

scan-shift: $(CHECKS_CELLS)
	$(call scan_netlist,$(SCAN_BUILD))
	$(call icarus_compile,$(SCAN_BUILD),scan_shift_tb,checks/scan_shift/scan_shift_tb.sv $(SCAN_BUILD)/netlist.v)
	$(call icarus_run,$(SCAN_BUILD),scan_shift_tb,$(SCAN_TIMEOUT))
	test "$$(cat $(SCAN_BUILD)/status)" = 0
	grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/simulation.log

# One flop is left out of a chain. The target passes only when the check fails on that chain alone.
scan-shift-fault: $(CHECKS_CELLS)
	$(call scan_netlist,$(SCAN_FAULT_BUILD))
	python3 checks/scan_shift/skip_flop.py $(SCAN_STITCH_LOG) $(SCAN_FAULT_CHAIN) \
	  $(SCAN_FAULT_BUILD)/netlist.v $(SCAN_FAULT_BUILD)/faulty.v
	$(call icarus_compile,$(SCAN_FAULT_BUILD),scan_shift_tb,checks/scan_shift/scan_shift_tb.sv $(SCAN_FAULT_BUILD)/faulty.v)
	$(call icarus_run,$(SCAN_FAULT_BUILD),scan_shift_tb,$(SCAN_TIMEOUT))
	test "$$(cat $(SCAN_FAULT_BUILD)/status)" = 1
	grep -qx 'SCAN SHIFT FAIL' $(SCAN_FAULT_BUILD)/simulation.log
	grep -Eq '^chain +$(SCAN_FAULT_CHAIN) .*FAIL$$' $(SCAN_FAULT_BUILD)/simulation.log
	test "$$(grep -Ec '^chain .*FAIL$$' $(SCAN_FAULT_BUILD)/simulation.log)" = 1
	@echo "the scan shift check failed on chain $(SCAN_FAULT_CHAIN) as it must"

# Trace bank 0's write hold is opened: its gate takes 0 where scan_en came in. The target passes only when
# the check fails on that macro alone, with every chain passing.
SCAN_HOLD_FAULT_MACRO := u_core.u_packer.g_bank[0].u_ram.u_macro
SCAN_HOLD_FAULT_BUILD := $(CHECKS_BUILD)/scan_shift_hold_fault

scan-shift-hold-fault: $(CHECKS_CELLS)
	$(call scan_netlist,$(SCAN_HOLD_FAULT_BUILD))
	cd checks/scan_shift && python3 open_hold.py $(abspath $(SCAN_HOLD_FAULT_BUILD))/netlist.v \
	  '$(SCAN_HOLD_FAULT_MACRO)' $(abspath $(SCAN_HOLD_FAULT_BUILD))/faulty.v
	$(call icarus_compile,$(SCAN_HOLD_FAULT_BUILD),scan_shift_tb,checks/scan_shift/scan_shift_tb.sv $(SCAN_HOLD_FAULT_BUILD)/faulty.v)
	$(call icarus_run,$(SCAN_HOLD_FAULT_BUILD),scan_shift_tb,$(SCAN_TIMEOUT))
	test "$$(cat $(SCAN_HOLD_FAULT_BUILD)/status)" = 1
	grep -qx 'SCAN SHIFT FAIL' $(SCAN_HOLD_FAULT_BUILD)/simulation.log
	grep -Fq 'macro $(SCAN_HOLD_FAULT_MACRO)  write edges' $(SCAN_HOLD_FAULT_BUILD)/simulation.log
	grep -F 'macro $(SCAN_HOLD_FAULT_MACRO)  write edges' $(SCAN_HOLD_FAULT_BUILD)/simulation.log | grep -q 'FAIL$$'
	test "$$(grep -Ec '(chain|macro) .*FAIL$$' $(SCAN_HOLD_FAULT_BUILD)/simulation.log)" = 1
	@echo "the scan shift check failed on the opened write hold as it must"

# FOUR-STATE RESET
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_TIMEOUT := 600
RESET_BUILD := $(CHECKS_BUILD)/reset
RESET_FAULT_BUILD := $(CHECKS_BUILD)/reset_fault

# Elaborate and simulate: $(1) work folder, $(2) RTL files
define reset_simulation
	RESET_RTL="$(2)" RESET_NETLIST=$(1)/trc_chip.v yosys -q -l $(1)/elaborate.log -c checks/reset/elaborate.tcl \
	  > /dev/null || { tail -20 $(1)/elaborate.log; exit 1; }
	$(call icarus_compile,$(1),reset_tb,checks/reset/reset_tb.sv $(1)/trc_chip.v)
	$(call icarus_run,$(1),reset_tb,$(RESET_TIMEOUT))
endef

reset-sim: $(CHECKS_CELLS)
	rm -rf $(RESET_BUILD)
	mkdir -p $(RESET_BUILD)
	$(call reset_simulation,$(RESET_BUILD),$(RESET_RTL))
	test "$$(cat $(RESET_BUILD)/status)" = 0
	grep -qx 'RESET X PASS' $(RESET_BUILD)/simulation.log

# The same check on the final netlist, written from the database without physical cells. Its chip ports
# are held as in sign-off's gate simulation, scan_en and test_mode low.
RESET_FINAL_BUILD := $(CHECKS_BUILD)/reset_final

reset-sim-final: $(CHECKS_CELLS)
	$(call scan_netlist,$(RESET_FINAL_BUILD))
	$(call icarus_compile,$(RESET_FINAL_BUILD),reset_tb,checks/reset/reset_tb.sv $(RESET_FINAL_BUILD)/netlist.v,-DFINAL_NETLIST)
	$(call icarus_run,$(RESET_FINAL_BUILD),reset_tb,$(RESET_TIMEOUT))
	test "$$(cat $(RESET_FINAL_BUILD)/status)" = 0
	grep -qx 'RESET X PASS' $(RESET_FINAL_BUILD)/simulation.log

# The final netlist with the signature RAM's write enable flop out of reset must fail the check.
RESET_FINAL_FAULT_BUILD := $(CHECKS_BUILD)/reset_final_fault

reset-sim-final-fault: $(CHECKS_CELLS)
	$(call scan_netlist,$(RESET_FINAL_FAULT_BUILD))
	perl -0pi -e 's/(\\u_core\.u_sigbank\.write_active\S* +\([^;]*?\.RESET_B\()[^)]*\)/$${1}1'"'"'b1)/' \
	  $(RESET_FINAL_FAULT_BUILD)/netlist.v
	grep -A3 'u_sigbank.write_active' $(RESET_FINAL_FAULT_BUILD)/netlist.v | grep -q "RESET_B(1'b1)"
	$(call icarus_compile,$(RESET_FINAL_FAULT_BUILD),reset_tb,checks/reset/reset_tb.sv $(RESET_FINAL_FAULT_BUILD)/netlist.v,-DFINAL_NETLIST)
	$(call icarus_run,$(RESET_FINAL_FAULT_BUILD),reset_tb,$(RESET_TIMEOUT))
	test "$$(cat $(RESET_FINAL_FAULT_BUILD)/status)" = 1
	grep -qx 'RESET X FAIL' $(RESET_FINAL_FAULT_BUILD)/simulation.log
	grep -Eq '^u_sig_ram +samples +[0-9]+ +unknown +[1-9]' $(RESET_FINAL_FAULT_BUILD)/simulation.log
	@echo "the reset check on the final netlist reported the unknown signature RAM enables as it must"

# The signature RAM's write sequencer loses its reset in a copy of the RTL, so the macro's enables start
# unknown and stay so while the chip is idle. The target passes only when the check reports them.
reset-sim-fault: $(CHECKS_CELLS)
	rm -rf $(RESET_FAULT_BUILD)
	mkdir -p $(RESET_FAULT_BUILD)/rtl
	cp $(RESET_RTL) $(RESET_FAULT_BUILD)/rtl/
	sed -i "/if (!core_rst_n) begin/,/end else/{/write_active <= 1'b0;/d}" $(RESET_FAULT_BUILD)/rtl/trc_sigbank.sv
	! cmp -s rtl/trc_sigbank.sv $(RESET_FAULT_BUILD)/rtl/trc_sigbank.sv
	$(call reset_simulation,$(RESET_FAULT_BUILD),$(addprefix $(RESET_FAULT_BUILD)/rtl/,$(notdir $(RESET_RTL))))
	test "$$(cat $(RESET_FAULT_BUILD)/status)" = 1
	grep -qx 'RESET X FAIL' $(RESET_FAULT_BUILD)/simulation.log
	grep -Eq '^u_sig_ram +samples +[0-9]+ +unknown +[1-9]' $(RESET_FAULT_BUILD)/simulation.log
	@echo "the reset check reported the unknown signature RAM enables as it must"

# SRAM MODELS
# The bench's SRAM models and the kit's run the same random traffic, and their output traces must agree line
# for line at every seed. A trace with fewer than 1,000 known lines fails, since unknown outputs agree on
# nothing.
SRAM_MODELS_BUILD := $(CHECKS_BUILD)/sram_models
SRAM_MODELS_FAULT_BUILD := $(CHECKS_BUILD)/sram_models_fault
SRAM_MODELS_SEEDS := 1 2 3
SRAM_MODELS_TIMEOUT := 600
SRAM_OWN_MODELS := $(sort $(wildcard tb/models/*.sv))
SRAM_KIT_MODELS := \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Compare the kit's models with a set of own ones: $(1) work folder, $(2) own models
define sram_models_compare
	mkdir -p $(1)
	$(ICARUS) -s sram_models_tb -o $(1)/kit.vvp tb/trc_tb_status.sv checks/sram_models/sram_models_tb.sv \
	  $(SRAM_KIT_MODELS) > $(1)/compile.log 2>&1 || { grep -v 'ifnone with an edge' $(1)/compile.log | tail -20; exit 1; }
	$(ICARUS) -s sram_models_tb -o $(1)/own.vvp tb/trc_tb_status.sv checks/sram_models/sram_models_tb.sv \
	  $(2) >> $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
	@status=0; \
	for seed in $(SRAM_MODELS_SEEDS); do \
	  for set in kit own; do \
	    timeout $(SRAM_MODELS_TIMEOUT) vvp -n $(1)/$$set.vvp +seed=$$seed > $(1)/$${set}_$$seed.log 2>&1 || exit 1; \
	    grep -qx 'SRAM MODEL TRACE END' $(1)/$${set}_$$seed.log || { echo "seed $$seed: $$set trace did not end"; exit 1; }; \
	  done; \
	  known=$$(grep -c '^[AB] [0-9]* [0-9a-f ]*$$' $(1)/kit_$$seed.log); \
	  if [ $$known -lt 1000 ]; then echo "seed $$seed: $$known known lines"; exit 1; fi; \
	  if cmp -s $(1)/kit_$$seed.log $(1)/own_$$seed.log; then \
	    printf 'seed %s  %6d lines  %6d known  PASS\n' $$seed $$(wc -l < $(1)/kit_$$seed.log) $$known \
	      | tee -a $(1)/results; \
	  else \
	    printf 'seed %s  differs from line %s  FAIL\n' $$seed \
	      $$(cmp $(1)/kit_$$seed.log $(1)/own_$$seed.log | sed 's/.* line //') | tee -a $(1)/results; \
	    status=1; \
	  fi; \
	done; \
	echo $$status > $(1)/status
endef

sram-models:
	rm -rf $(SRAM_MODELS_BUILD)
	$(call sram_models_compare,$(SRAM_MODELS_BUILD),$(SRAM_OWN_MODELS))
	test "$$(cat $(SRAM_MODELS_BUILD)/status)" = 0
	@echo "SRAM MODELS PASS"

# The single-port model passes the written word to the output without its bit mask. The target passes only
# when every seed's trace differs from the kit's.
sram-models-fault:
	rm -rf $(SRAM_MODELS_FAULT_BUILD)
	mkdir -p $(SRAM_MODELS_FAULT_BUILD)/models
	cp $(SRAM_OWN_MODELS) $(SRAM_MODELS_FAULT_BUILD)/models/
	sed -i 's/if (read === 1.b1) read_data <= (memory\[address\] & ~mask) | (data & mask);/if (read === 1'"'"'b1) read_data <= data;/' \
	  $(SRAM_MODELS_FAULT_BUILD)/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
	! cmp -s tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $(SRAM_MODELS_FAULT_BUILD)/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
	$(call sram_models_compare,$(SRAM_MODELS_FAULT_BUILD),$(addprefix $(SRAM_MODELS_FAULT_BUILD)/models/,$(notdir $(SRAM_OWN_MODELS))))
	test "$$(cat $(SRAM_MODELS_FAULT_BUILD)/status)" = 1
	test "$$(grep -c 'FAIL$$' $(SRAM_MODELS_FAULT_BUILD)/results)" = $(words $(SRAM_MODELS_SEEDS))
	@echo "the SRAM model check failed on the unmasked write-through as it must"

# TRIGGER WRAP
# VECTOR_COUNT wraps past 2^32 vectors, which only a unit simulation of the trigger can reach. Icarus does not
# take the unit's concurrent assertion, so assertions are left out here; the bench runs them.
TRIGGER_WRAP_RTL ?= rtl/trc_trigger.sv rtl/trc_clock_gate.sv
TRIGGER_WRAP_TIMEOUT := 60
TRIGGER_WRAP_BUILD := $(CHECKS_BUILD)/trigger_wrap
TRIGGER_WRAP_FAULT_BUILD := $(CHECKS_BUILD)/trigger_wrap_fault

trigger-wrap: $(CHECKS_CELLS)
	rm -rf $(TRIGGER_WRAP_BUILD)
	mkdir -p $(TRIGGER_WRAP_BUILD)
	$(call icarus_compile,$(TRIGGER_WRAP_BUILD),trigger_wrap_tb,checks/trigger_wrap/trigger_wrap_tb.sv $(TRIGGER_WRAP_RTL),-gno-assertions)
	$(call icarus_run,$(TRIGGER_WRAP_BUILD),trigger_wrap_tb,$(TRIGGER_WRAP_TIMEOUT))
	test "$$(cat $(TRIGGER_WRAP_BUILD)/status)" = 0
	grep -qx 'TRIGGER WRAP PASS' $(TRIGGER_WRAP_BUILD)/simulation.log

# The counter saturates again in a copy of the trigger. The target passes only when the check reports the
# saturated VECTOR_COUNT.
trigger-wrap-fault: $(CHECKS_CELLS)
	rm -rf $(TRIGGER_WRAP_FAULT_BUILD)
	mkdir -p $(TRIGGER_WRAP_FAULT_BUILD)/rtl
	cp $(TRIGGER_WRAP_RTL) $(TRIGGER_WRAP_FAULT_BUILD)/rtl/
	sed -E -i "s/^( *)vector_count <= vector_count \+ 32'd1;/\1if (vector_count != '1) vector_count <= vector_count + 32'd1;/" \
	  $(TRIGGER_WRAP_FAULT_BUILD)/rtl/trc_trigger.sv
	! cmp -s rtl/trc_trigger.sv $(TRIGGER_WRAP_FAULT_BUILD)/rtl/trc_trigger.sv
	$(call icarus_compile,$(TRIGGER_WRAP_FAULT_BUILD),trigger_wrap_tb,checks/trigger_wrap/trigger_wrap_tb.sv \
	  $(addprefix $(TRIGGER_WRAP_FAULT_BUILD)/rtl/,$(notdir $(TRIGGER_WRAP_RTL))),-gno-assertions)
	$(call icarus_run,$(TRIGGER_WRAP_FAULT_BUILD),trigger_wrap_tb,$(TRIGGER_WRAP_TIMEOUT))
	test "$$(cat $(TRIGGER_WRAP_FAULT_BUILD)/status)" = 1
	grep -qx 'TRIGGER WRAP FAIL' $(TRIGGER_WRAP_FAULT_BUILD)/simulation.log
	grep -Eq '^wrap: VECTOR_COUNT +0xffffffff .*FAIL$$' $(TRIGGER_WRAP_FAULT_BUILD)/simulation.log
	@echo "the trigger wrap check reported the saturated VECTOR_COUNT as it must"
