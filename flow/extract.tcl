source flow/load.tcl

read_db $::env(EXTRACT_ODB)

# The kit's rules are nominal and hold no via resistance, which is set from the platform's
# figures. As for the hand-off views, the slow corner takes the capacitance 12% up and the fast
# corner 12% down. Extraction drops the router's patches from the database, so it runs in a
# session of its own and the database is not written.
foreach {layer ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set prefix $::env(EXTRACT_PREFIX)
write_spef ${prefix}_nominal.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set nominal [open ${prefix}_nominal.spef]
  set spef [open ${prefix}_$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} [read $nominal] "*C_UNIT $scale PF"]
  close $spef
  close $nominal
}
file delete ${prefix}_nominal.spef
