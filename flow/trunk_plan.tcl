# Latencies are late arrivals of the rising clk_core edge at the slow corner, in ns, with the
# 5% derate of the constraints, on extracted parasitics. The trunk wires are routed on Metal4
# and Metal5. This is the fourth version of the plan, written before the tree of run 9 was
# built; the figures that it rests on come from the routed databases of runs 6 to 8 (runs/).
#
# TRUNK MODEL
#   port and its wire to the first buffer    0.03
#   each sg13g2_buf_16 trunk stage           0.10 (spans of 350 to 800 um, wire included)
#   each sg13g2_buf_2 pad                    0.10 (0.11 to 0.13 routed)
# Runs 7 and 8 routed their trunk stages at 0.13 to 0.22 ns, and their gates came out 0.07 to
# 0.21 ns later than the placement estimate with which the tree stage had padded them. The tree
# stage therefore pads every gate and SRAM pin to its target less the routed allowance below,
# and the post-route stage adds a pad wherever the extracted latency is still more than half a
# pad short. A target must be at least its unpadded trunk latency.
set routed_allowance 0.10
#
# LOCAL TREES
# Below the gate come the gate cell and its driver, then one band buffer in each band (logic
# column, SRAM channel) that holds the gate's flops, and a tree of clusters of 8 below each
# band buffer. Every tree root (band buffer, gate driver of a one-band gate, ungated tap) is
# padded to the register target: at the tree stage to the target less the tree allowance, on
# placement estimates, and after routing to the target itself, on the extraction. Run 8's band
# trees routed 0.09 ns earlier to 0.44 ns later than their placement estimate (0.63 ns for the
# offer gate's band across offer way 1), hence the wide allowance.
set tree_allowance 0.40
#
# Run 8 routed its band trees, below gates padded as in the third plan, at 2.11 to 2.98 ns
# (means), against a register target of 2.35 that pads can only reach from below. The latest
# band that no gate pad delays is the SD channel's 1,365 SD flops, 2.75 ns (1.28 at the gate,
# 1.47 below it). The register target moves to 2.75 ns, and the gates that had pads in front
# of them and late bands below them (parse, insert, offer) lose their pads: their targets are
# their unpadded latencies, the placement estimate plus the 0.14 to 0.20 ns that routing added
# in runs 7 and 8. With bands within 0.1 ns of their mean, the latest register should arrive by
# about 2.85 ns, under the 3.0 ns insertion limit, and the register skew stay near 0.3 ns.

# REGISTERS
set register_target 2.75

# GATES
# gate, then the trunk path from the south-west pin: wire length, buffers, unpadded latency
# (placement estimate at the tree stage of run 8, and routed where it was routed unpadded)
#   lookup  1,500 um, 3 buffers, 0.51 estimated, 5 pads to 1.16 (run 8 routed 1.14)
#   parse   1,790 um, 4 buffers, 0.72 estimated, about 0.86 routed, none
#   insert  1,750 um, 4 buffers, 0.70 estimated, about 0.84 routed, none
#   sd      2,900 um, 7 buffers, 1.15 estimated, 1.28 routed, none
#   offer   2,360 um, 5 buffers, 0.90 estimated, about 1.09 routed, none
#   stats   1,850 um, 4 buffers, 0.72 estimated, 0.80 routed, none; the gate stands at its
#           flops' centroid in the logic column, on the third seam buffer's net
set gate_targets {
  u_gate_lookup 1.16
  u_gate_parse 0.87
  u_gate_insert 0.85
  u_gate_sd 1.24
  u_gate_offer 1.04
  u_gate_stats 0.80
}

# SRAM CLOCK PINS
# Each pin is clocked 0.80 ns before the registers that capture its read data (0.40 ns in the
# first three plans, with registers at 2.35 ns), which gives the read path that time and takes
# it off the macros' input hold; the address and data inputs, which come straight from
# registers, lose it from their cycle. A leaf sg13g2_buf_4 stands just
# outside the halo in line with the pin (386.4 um from the macro's west edge), fed from the
# nearest trunk buffer in the channel.
#   pinhole ways, low halves    1,670 um, 4 buffers and the leaf, 0.53 unpadded
#   pinhole ways, high halves   2,470 um, 5 buffers and the leaf, 0.63
#   offer ways, low halves      2,110 um, 5 buffers and the leaf, 0.63
#   offer ways, high halves     2,910 um, 6 buffers and the leaf, 0.73
#   SD buffer, low half         2,570 um, 6 buffers and the leaf, 0.73
#   SD buffer, high half        3,370 um, 8 buffers and the leaf, 0.93
set sram_targets {
  u_ph_way0.u_sram.u_macro_low 1.95
  u_ph_way0.u_sram.u_macro_high 1.95
  u_ph_way1.u_sram.u_macro_low 1.95
  u_ph_way1.u_sram.u_macro_high 1.95
  u_offer.g_way\[0\].u_way.u_memory.u_macro_low 1.95
  u_offer.g_way\[0\].u_way.u_memory.u_macro_high 1.95
  u_offer.g_way\[1\].u_way.u_memory.u_macro_low 1.95
  u_offer.g_way\[1\].u_way.u_memory.u_macro_high 1.95
  u_sd.u_buffer.u_macro_low 1.95
  u_sd.u_buffer.u_macro_high 1.95
}
