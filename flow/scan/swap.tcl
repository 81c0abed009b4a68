# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, making one if the port drives nothing yet
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan swap: the design has no scan_en port" }
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Replace each plain flop by the scan flop of the same drive and threshold, under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} continue
  set scan [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} { error "scan swap: no SDFH${drive}_ASAP7_75t_$vt for [$inst getName]" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
  [$inst findITerm SE] connect $enable
  incr swapped
}

# Refuse flops that have no scan twin, which would be left out of the chain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master] && ![regexp {^DFFASRHQN} $master]} {
    error "scan swap: [$inst getName] ($master) has no scan twin"
  }
}
puts "scan swap: $swapped flops swapped for SDFH"
