# Scan flop swap

# Find the scan enable net
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# Collect the plain flops
# The flow maps registers to DFFHQN, whose scan twin SDFH has the same QN
# output, so a swap keeps the logic and only adds SE and SI. Flops that match
# SCAN_EXCLUDE stay plain: list every synchronizer stage there, so that no
# chain can end on a first stage.
set plain {}
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DFFL|DFFAS|DHL|DLL|SDF|ICG)} $master]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern [env_var_or_empty SCAN_EXCLUDE] {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {!$excluded && [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master]} {
    lappend plain $inst
  } elseif {![regexp {^(SDF|ICG)} $master]} {
    lappend left_out "$name ($master)"
  }
}

# Replace each by its scan twin under the same name
# Register names must survive for the equivalence checks, so the old
# instance goes first and the new one takes its name.
foreach inst $plain {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
}

# Report
puts "scan_swap: [llength $plain] flops swapped to SDFH, SE on $::env(SCAN_ENABLE_PORT)"
puts "scan_swap: [llength $left_out] sequential cells left out of scan"
foreach entry [lrange $left_out 0 19] {
  puts "scan_swap:   $entry"
}
