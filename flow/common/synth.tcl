# Flat synthesis with clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the flavours that synthesis may not map to
# Timing repair may still pick them later.
foreach cell [env_var_or_empty SYNTH_DONT_USE] {
  lappend lib_dont_use_args -dont_use $cell
  lappend abc_args -dont_use $cell
}

# Elaborate and flatten
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop what no cell can hold
chformal -remove
delete t:\$print

# Name registers after the wires they drive
yosys rename -wire
opt -purge

# Gate the clocks of registers that share an enable
# Registers whose reset overrides the enable are left alone by clockgate,
# so every gate serves plain data registers only.
set gate_cell $::env(CLOCK_GATE_CELL)
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_WIDTH)

# Open every gate while scan shifts
# clockgate leaves the test enable unconnected, so the design's own port
# is connected to it here.
yosys cd $::env(DESIGN_NAME)
set gates [tee -q -s result.string select -list t:$gate_cell]
foreach gate [split [string trim $gates] "\n"] {
  if {$gate eq ""} {
    continue
  }
  set name [lindex [split $gate /] end]
  connect -port $name SE $::env(CLOCK_GATE_TEST_PORT)
}
yosys cd ..
puts "Clock gates: [llength [split [string trim $gates] "\n"]] of $gate_cell, test enable on $::env(CLOCK_GATE_TEST_PORT)"

# Map registers to the library
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
