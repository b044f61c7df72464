yosys -import

set cell_lib [lindex $::env(SLOW_LIBS) 0]
read_liberty -lib $cell_lib
read_slang eco/own_key_logic.sv --top lochan_fw_eco_logic
hierarchy -check -top lochan_fw_eco_logic
synth -top lochan_fw_eco_logic -flatten -noabc

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
abc -D $::env(CLOCK_PERIOD_PS) -liberty $cell_lib {*}$dont_use
opt_clean -purge
check -assert
tee -o $::env(ECO_BUILD)/own_key_logic_stat.txt stat -liberty $cell_lib
write_json $::env(ECO_BUILD)/own_key_logic.json
write_verilog -noattr $::env(ECO_BUILD)/own_key_logic.v
