source flow/load.tcl

read_db $build/3_floorplan.odb

# SUPPLY NETS
# The macros' periphery (VDD!) and array (VDDARRAY!) supplies both join the block supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps for a guess of 200 mW, about 185 mA at 1.08 V or 51 mA/mm2 over the core, against 3%
# of the supply (32 mV) for each rail. The placed design reads 81 mW at 10% input activity
# before the clock tree, so the guess leaves room for the tree.
#   Metal1 rail, 0.44 um at 0.31 ohm/um, feeding two rows (0.39 uA/um), between straps 75.6 um
#   apart: 0.39e-6 * 0.31 * 75.6^2 / 8 = 0.09 mV
#   via stack Metal1 to TopMetal1 at each crossing, about 16 ohm with 29 uA: 0.5 mV
#   TopMetal1 strap, 2.2 um at 9.5 mohm/um, carrying a 75.6 um band (3.9 uA/um), fed only at its
#   two ends 1,560 um apart: 3.9e-6 * 9.5e-3 * 1560^2 / 8 = 11 mV, far less where the chip's straps cross
#   macro straps on Metal5, 2.0 um every 15 um, reach each macro pin stripe with a via array of
#   about 20 cuts (1 ohm), so 10 mA of one macro spread over 30 stripes drops under 1 mV
set rail_width 0.44
set block_strap_width 2.20
set block_strap_pitch 75.60
set block_strap_offset 13.60
set macro_strap_width 2.00
set macro_strap_pitch 15.00
set macro_strap_offset 3.00

# BLOCK GRID
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer TopMetal1 -width $block_strap_width -pitch $block_strap_pitch \
  -offset $block_strap_offset
add_pdn_connect -grid block -layers {Metal1 TopMetal1}

# MACRO GRID
# The macros' supply pins run north-south on Metal4, so horizontal Metal5 straps cross every one
# of them. The pitch is under half the 38.8 um height of the periphery pins.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -orient {R0 MX} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
