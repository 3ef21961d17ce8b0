# ECO route, step 4: read the spliced DEF back and write the result
#
# env: ECO_WORK (work folder), ECO_OUT (odb), ECO_LEFS, ECO_THREADS,
# ECO_MIN_LAYER, ECO_MAX_LAYER, ECO_MIN_CLK_LAYER

set work $::env(ECO_WORK)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
source [file dirname [info script]]/eco_lefs.tcl
read_def $work/eco_out.def
source $work/restore.tcl
set max $::env(ECO_MAX_LAYER)
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$max -clock $::env(ECO_MIN_CLK_LAYER)-$max
write_db $::env(ECO_OUT)

# Every net with two or more pins has a wire
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [$net getITermCount] + [$net getBTermCount] >= 2} {
    puts "eco route: net [$net getName] has no wire"
    incr open
  }
}
puts "eco route: $open nets with two or more pins have no wire"
check_antennas -report_file $work/antennas.log
write_def $work/eco_out_readback.def
