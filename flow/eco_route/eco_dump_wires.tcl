# Dump every net's wire from an odb, one line per net, as the decoded
# opcode stream: layers, points with their extensions, vias, patches and
# rules. Junction and pin references are left out, since they are ids.
# The patches' offsets are not reachable from Tcl, so a patch shows as R;
# the DEF comparison checks their values.
#
# env: DUMP_ODB (input), DUMP_OUT (output text)

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set decoder [odb::new_dbWireDecoder]
set out [open $::env(DUMP_OUT) w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set items {}
  odb::dbWireDecoder_begin $decoder $wire
  while {1} {
    set op [$decoder next]
    switch $op {
      0 - 1 - 2 - 3 {
        lappend items "[lindex {P J S V} $op]:[[$decoder getLayer] getName]:[$decoder getWireType]"
      }
      4 {lappend items [join [$decoder getPoint] ,]}
      5 {lappend items [join [$decoder getPoint_ext] ,]}
      6 {lappend items "via:[[$decoder getVia] getName]"}
      7 {lappend items "via:[[$decoder getTechVia] getName]"}
      8 {lappend items R}
      11 {
        # Name the rule by its non-default rule and layer, since the rule
        # objects' ids follow the order in which a DEF made them
        set rule [$decoder getRule]
        lappend items "rule:[[$rule getNonDefaultRule] getName]/[[$rule getLayer] getName]"
      }
      12 {break}
    }
  }
  puts $out "[$net getName] [join $items " "]"
}
close $out
