# Detailed routing with pin retries

# Pins that the router's DRT-1231 lines name in a log text
# The router writes the pin to its log, and the Tcl error that detailed_route raises holds only the message ID, so the
# names come from the log. A name keeps the escapes of the netlist, as the database stores it.
proc route_retry_pins {text} {
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Destroy the wires of the nets of the pins, and give the number of nets whose wires went
# A name that the database does not hold is an error, since the retry would route the same pin again.
proc route_retry_clear {block pins} {
  set cleared 0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "route_retry: DRT-1231 names $pin, which the database does not hold"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr cleared
      puts "route_retry: destroyed the wires of [$net getName] for pin $pin"
    }
  }
  return $cleared
}

# Route, and on DRT-1231 destroy the wires of the net whose pin the error names, then route again
# On a routed database the router can find a pin without an access point on a net that was not touched (9 pins of
# run 22's first iteration did so twice on a resume). Routing that net again from its guides gives the pin access.
proc route_clearing_pins {route_args} {
  set block [ord::get_db_block]
  set log [file join $::env(LOG_DIR) route_retry_attempt.log]
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    if {![catch {tee -file $log [list detailed_route {*}$route_args]} err]} {
      return
    }
    if {![string match "*DRT-1231*" $err]} {
      error $err
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [route_retry_pins $text]
    if {[llength $pins] == 0} {
      error "route_retry: the log of attempt $attempt has no DRT-1231 line that names a pin: $err"
    }
    if {[route_retry_clear $block $pins] == 0} {
      error "route_retry: DRT-1231 names no pin with a routed net: [join $pins { }]"
    }
    puts "route_retry: attempt $attempt stopped on DRT-1231 at [join $pins { }], routing again"
  }
  error "route_retry: DRT-1231 still after 20 attempts"
}
