# Final netlists of the routed block: logical, and physical with every cell and the supplies

foreach name {NETLIST_ODB NETLIST_LOGICAL NETLIST_PHYSICAL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "write_netlists: $name is not set"
    exit 2
  }
}

read_db $::env(NETLIST_ODB)

# Physical-only masters
# Fill, decap, tap, end cap and antenna diode masters carry no function, so
# the logical netlist leaves them out, as simulation and timing expect.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in $physical_types } {
      lappend physical_masters [$master getName]
    }
  }
}
puts "write_netlists: physical-only masters [lsort $physical_masters]"

write_verilog -remove_cells $physical_masters $::env(NETLIST_LOGICAL)
write_verilog -include_pwr_gnd $::env(NETLIST_PHYSICAL)
