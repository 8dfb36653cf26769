# Scan output gates and port buffers

proc move_pins {from_net to_net} {
  foreach iterm [$from_net getITerms] {
    $iterm disconnect
    $iterm connect $to_net
  }
}

proc place_at_port {inst port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $inst setLocation [$box xMin] [$box yMax]
  $inst setPlacementStatus PLACED
}

# Gate each scan output with scan_en, so that it stays low in functional operation as the RTL drives it. The last
# flop of a chain has no reset, and its state would otherwise reach the port as an unknown after reset.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set enable_net [[$block findBTerm scan_en] getNet]
set index 0
while {[set output [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {
  set port_net [$output getNet]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set chain_net [odb::dbNet_create $block "scan_chain_end_$index"]

  # Move the chain's last driver onto a net of its own, and drive the port from the gate
  move_pins $port_net $chain_net
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $port_net

  # Place it at the port, for the legalizer to move onto a row
  place_at_port $gate $output
  incr index
}
puts "scan_out_gate: $index scan outputs gated with scan_en"

# Buffer the scan ports
# The chains and the output gates come after the flow buffers its ports, so without this scan_en and scan_in drive
# flops and scan_out leaves a gate, and the block's ports would meet logic directly at the top (run 11).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach port [$block getBTerms] {
  set port_net [$port getNet]
  if {![string match scan_* [$port getName]] || $port_net eq "NULL" || [llength [$port_net getITerms]] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_$buffered"]
  set inner_net [odb::dbNet_create $block "scan_port_net_$buffered"]
  move_pins $port_net $inner_net
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  place_at_port $buffer $port
  incr buffered
}

# Repair the slew behind the new buffers and legalize, with a fifth of the limit in hand as after the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 20 -verbose
global_connect
detailed_placement
check_placement
puts "scan_out_gate: $buffered scan ports buffered"
