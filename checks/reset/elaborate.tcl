yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Icarus cannot read the RTL itself, so slang elaborates it into one flat module with the kit cells left as
# instances. Registers keep no initial value and start unknown in the simulation.
read_slang --ignore-assertions {*}$::env(RESET_RTL)
hierarchy -check -top trc_chip
yosys proc
flatten

# The testbench watches nine macros by name.
select -assert-count 9 t:RM_IHPSG13_*
select -assert-none a:init

write_verilog -noattr $::env(RESET_NETLIST)
