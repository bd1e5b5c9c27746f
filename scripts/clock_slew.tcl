# Slew on the clock nets against the grade's clock transition limit, in one
# mode at one corner, from a sign-off run's database and parasitics. Every pin
# of every net in a clock network counts: tree cells' inputs and outputs, the
# registers' and macros' clock pins and a hardened lane's clock pin.
# Exit 0: every pin within the limit; 1: a measured miss; 2: no figure.
foreach name {SLEW_DB SLEW_SPEF SLEW_LIBERTY SLEW_SDC SLEW_MODE SLEW_ROLE SLEW_GRADE} {
  if {![info exists ::env($name)]} {
    puts "clock_slew: FAIL, $name is not set"
    exit 2
  }
}

# The limit is the grade's, as the constraints apply it
if {[catch {set grade [open $::env(SLEW_GRADE)]} message]} {
  puts "clock_slew: FAIL, $message"
  exit 2
}
set grade_text [read $grade]
close $grade
if {![regexp {set_max_transition -clock_path ([0-9.]+)} $grade_text -> limit]} {
  puts "clock_slew: FAIL, $::env(SLEW_GRADE) sets no clock transition limit"
  exit 2
}

# A Tcl error in the timer would also exit 1, so any error here exits 2
if {[catch {
  foreach lib $::env(SLEW_LIBERTY) { read_liberty $lib }
  read_db $::env(SLEW_DB)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SLEW_SPEF)] 1]
  read_spef $::env(SLEW_SPEF)
  sta::set_path_divider /

  set mode $::env(SLEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $::env(SLEW_ROLE)
  set ::clock_tree_built 1
  source $::env(SLEW_SDC)

  set pins 0
  set all {}
  set over {}
  set worst ""
  set worst_pin ""
  foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
      error "clock net [$db_net getName] is not in the timing graph"
    }
    set ports [lmap bterm [$db_net getBTerms] { get_ports [$bterm getName] }]
    foreach pin [concat [get_pins -quiet -of_objects $net] $ports] {
      incr pins
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]"
      }
      lappend all [list [get_full_name $pin] $slew]
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
      }
    }
  }
  if {$pins == 0} {
    error "no clock pin found"
  }
  puts [format "clock_slew: %s %s: %d clock pins, worst %.4f ns at %s, limit %s ns, %d over" \
    $mode $::env(SLEW_ROLE) $pins $worst $worst_pin $limit [llength $over]]
  # The misses, and the five highest pins for the margin
  set ranked [lsort -real -decreasing -index 1 $all]
  foreach entry [lrange $ranked 0 [expr {max(4, [llength $over] - 1)}]] {
    lassign $entry name slew
    puts [format "clock_slew:   %s %s %.4f ns" [expr {$slew > $limit ? "over:" : "within:"}] $name $slew]
  }
} message]} {
  puts "clock_slew: FAIL, $message"
  exit 2
}
exit [expr {[llength $over] > 0 ? 1 : 0}]
