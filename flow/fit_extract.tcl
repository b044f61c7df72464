source flow/load.tcl

read_db $::env(FIT_ODB)
set prefix $::env(FIT_PREFIX)

# ROUTED WIRES
# The DEF is written before the extraction, which drops the router's patches from the database.
write_def ${prefix}.def

# NOMINAL EXTRACTION
# Same rules and via figures as the flow's own extraction, but the nominal SPEF is kept, because
# the fitted capacitance is scaled for each corner where it is used.
foreach {layer ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${prefix}_nominal.spef
