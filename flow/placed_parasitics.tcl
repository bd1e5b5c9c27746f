# Netlist and estimated parasitics of a placed level, for flat timing

foreach name {PLACED_ODB PLACED_LIBERTY PLACED_NETLIST PLACED_SPEF PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "placed_parasitics: $name is not set"
    exit 2
  }
}

# The Liberty sets the session's units. Without it the platform's layer
# values are read in other units, and every capacitance in the SPEF comes out
# a million times too large.
foreach library $::env(PLACED_LIBERTY) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)

# Wire estimates from the cells' places with the platform's layer values,
# which the flow's own placement stages use
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)

# Fill, tap and end cap masters carry no function and no signal pin. Antenna
# diodes stay, because they load their nets.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in $physical_types } {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(PLACED_NETLIST)
