# Top ECO: slice clock delay

# Delay the trunk at each slice's clock pin by whole delay buffers
# The top's tree balanced its registers to the slices over estimated wires.
# Routed, the trunk to the slice pins came out 64 ps faster at SS than
# estimated (232 against 296 ps) while the top's registers gained only
# 24 ps, so paths from the slices into the top missed hold by up to
# 58.4 ps (top-route-6).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
foreach slice [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "pwt_slice" ? [$inst getName] : [continue]}
  }]] {
  set pin [[$block findInst $slice] findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  for {set stage 0} {$stage < $::env(ECO_SLICE_CLOCK_STAGES)} {incr stage} {
    set feed [$pin getNet]
    set name clk_delay_${slice}_eco_$stage
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_delay_${slice}_eco_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation $x [expr {$y - (2 + $stage) * $dbu}]
    $buffer setPlacementStatus PLACED
  }
  puts "eco_clock: $slice/core_clk behind $::env(ECO_SLICE_CLOCK_STAGES) delay buffers"
}
global_connect
