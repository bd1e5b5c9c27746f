# Placement summary of the top, and its port buffers kept from later repairs
source $::env(BLOCK_FLOW_DIR)/report_place.tcl

# Port buffers
# The tree stage's setup repair took the buffer off reg_addr[4] and put a
# gate on the port net beside a new inverter, which the sign-off's
# port_buffers item fails. Each port net that meets one buffer or inverter
# is therefore left untouched from here on. The clock ports are left out,
# since their trees are still to come.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(TREE_CLOCK_PORTS) } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  if { ![regexp {^sg13g2_(buf|inv)_} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  $net setDoNotTouch true
  incr kept
}
utl::report "$kept port nets that meet one buffer kept from the repairs"
