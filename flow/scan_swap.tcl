# Scan flop swap
source flow/common.tcl
load_stage 3_tap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace every plain flop by its scan twin, keeping its name
# The twin of DFFHQNxN is SDFHxN, which also has only QN, so the data
# polarity stays and the chains invert from flop to flop.
# Leave the RTL's own scan stages plain, since they shift in every mode
if {![info exists scan_stages]} {
  set scan_stages {}
}
proc is_scan_stage {name} {
  foreach pattern $::scan_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set stages 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
  if {[is_scan_stage [$inst getName]]} {
    incr stages
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops and left $stages scan stages plain"

# Count what is left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]
      && ![is_scan_stage [$inst getName]]} {
    puts "no scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage 4_scan
