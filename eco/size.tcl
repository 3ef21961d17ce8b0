# Slice size for the late change

yosys -import
plugin -i slang

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cells [list \
  $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set memories {fakeram_256x128 fakeram7_128x64 fakeram_32x46}

# Read cells and memories as black boxes
foreach file $cells {
  read_liberty -lib $file
}
foreach memory $memories {
  read_liberty -lib $kit/$memory.lib
}

# Elaborate the slice from the chosen sources
set blackboxes {}
foreach memory $memories {
  lappend blackboxes --blackboxed-module $memory
}
read_slang --top pwt_slice {*}$blackboxes {*}$::env(SIZE_SOURCES)
setattr -unset init
hierarchy -check -top pwt_slice

# Map as the slice flow does, without clock gates and scan
# The flow keeps DFFHQx4 and the small drive strengths out, so this map does too.
synth -flatten -top pwt_slice -noabc
opt -purge
set liberty_args {}
foreach file $cells {
  lappend liberty_args -liberty $file
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4*}
dfflibmap {*}$liberty_args {*}$dont_use
opt
abc {*}$liberty_args {*}$dont_use -D 941
opt_clean -purge

# Report the cells
tee -o $::env(SIZE_REPORT) stat {*}$liberty_args
