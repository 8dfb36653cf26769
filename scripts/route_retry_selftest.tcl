# Self-test of the router's pin retry (flow/route_retry.tcl) on a placed database
# openroad -exit scripts/route_retry_selftest.tcl with ROUTE_RETRY_DB naming the database. It prints one line per
# case and fails on the first case that does not hold.

read_db $::env(ROUTE_RETRY_DB)
source [file join [file dirname [info script]] .. flow route_retry.tcl]
set block [ord::get_db_block]

proc expect {case ok} {
  if {!$ok} {
    puts "route_retry selftest: FAIL $case"
    exit 1
  }
  puts "route_retry selftest: pass $case"
}

# A scan flop whose name the netlist escapes, as in run 32's DRT-1231
set pin ""
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {[string first "\\\[" [$inst getName]] >= 0 && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set pin [$inst getName]/SE
    break
  }
}
expect "an escaped scan flop exists" [expr {$pin ne ""}]

# The pin comes from the log line, once however often the router names it
set text "\[INFO DRT-0195\] Start 0th optimization iteration.\n"
append text "\[ERROR DRT-1231\] Pin $pin does not have access point\n"
append text "    Completing 40% with 2687 violations.\n"
append text "\[ERROR DRT-1231\] Pin $pin does not have access point\n"
expect "the log line gives the pin" [expr {[route_retry_pins $text] eq [list $pin]}]
expect "a log without the line gives no pin" [expr {[route_retry_pins "Error: DRT-1231"] eq {}}]

# A net without wires is left alone, and a wired net loses its wires
expect "an unwired net clears nothing" [expr {[route_retry_clear $block [list $pin]] == 0}]
set net [[$block findITerm $pin] getNet]
odb::dbWire_create $net
expect "a wired net clears" [expr {[route_retry_clear $block [list $pin]] == 1 && [$net getWire] eq "NULL"}]

# A name without the netlist's escapes is not in the database and fails
set bare [string map {\\ {}} $pin]
expect "an unescaped name fails" [catch {route_retry_clear $block [list $bare]}]
puts "route_retry selftest: all cases pass"
