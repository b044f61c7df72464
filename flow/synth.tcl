yosys -import

set build $::env(BUILD)
set reports $::env(BUILD)/reports
set cell_lib [lindex $::env(SLOW_LIBS) 0]

# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
}

# ELABORATION
# Assertions belong to simulation and would stay in the netlist as check cells.
read_slang --threads $::env(THREADS) --ignore-assertions {*}$::env(RTL_FILES) --top $::env(DESIGN)
hierarchy -check -top $::env(DESIGN)
synth -top $::env(DESIGN) -flatten -noabc

# FLOP NAMES
# Each flop takes the name of the bit it drives, so that regions and equivalence points can be
# found by name in the flat netlist.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# SEQUENTIAL MAPPING
# Every kit flop has an active-low reset, so flops without one get the reset tied off.
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DLATCH_PN0_} 01
dfflibmap -liberty $cell_lib {*}$dont_use
opt_clean

# COMBINATIONAL MAPPING
abc -D $::env(CLOCK_PERIOD_PS) -liberty $cell_lib {*}$dont_use
opt_clean -purge

# Gates left without a name take one from a neighbouring net, which keeps their unit's prefix.
autoname

# TIES AND BUFFERS
setundef -zero
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUFFER_CELL)
opt_clean -purge
check -assert

# REPORTS
set stat_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/1_synth_stat.txt stat {*}$stat_args

set counts [dict create logic 0 flop 0 gate 0 buffer 0 tie 0 macro 0]
set stat_file [open $reports/1_synth_stat.txt]
foreach line [split [read $stat_file] "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$} $line -> number cell]} {
    continue
  }
  switch -glob $cell {
    RM_IHPSG13_* { set kind macro }
    sg13g2_buf_* { set kind buffer }
    sg13g2_tie* { set kind tie }
    sg13g2_*df* { set kind flop }
    sg13g2_*lgcp* { set kind gate }
    default { set kind logic }
  }
  dict incr counts $kind $number
}
close $stat_file

set logic_cells [expr {[dict get $counts logic] + [dict get $counts flop] + [dict get $counts gate]}]
set total_cells [expr {$logic_cells + [dict get $counts buffer] + [dict get $counts tie] + [dict get $counts macro]}]
set count_file [open $reports/1_synth_cells.txt w]
puts $count_file "logic_cells $logic_cells"
puts $count_file "flops [dict get $counts flop]"
puts $count_file "clock_gates [dict get $counts gate]"
puts $count_file "buffers [dict get $counts buffer]"
puts $count_file "ties [dict get $counts tie]"
puts $count_file "macros [dict get $counts macro]"
puts $count_file "total_cells $total_cells"
close $count_file

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
