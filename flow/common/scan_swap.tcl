# Scan flop swap

# Replace every DFFHQN with the SDFH of the same drive and flavour
# SDFH has the same QN polarity, so only SE and SI are new. SE goes to scan_en now, and
# SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net in [$block getName]"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no SDFHx${drive} for $master_name"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Count what is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan swap: $swapped flops now SDFH, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 903 "$plain flops have no scan twin"
}
