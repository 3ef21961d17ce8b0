# ECO route libraries

# Read the LEFs in ECO_LEFS, tech LEF first
# Without it, the slice's own list is read: the tech LEF, the LVT, SLVT and
# RVT cells (the ECO stage may slow cells to RVT) and the memories.
if {[info exists ::env(ECO_LEFS)] && [string trim $::env(ECO_LEFS)] ne ""} {
  set lefs $::env(ECO_LEFS)
} else {
  set kit $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef]
  foreach name {fakeram_256x128 fakeram7_128x64 fakeram_32x46} {
    lappend lefs $kit/$name.lef
  }
  lappend lefs $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach lef $lefs {
  read_lef $lef
}
