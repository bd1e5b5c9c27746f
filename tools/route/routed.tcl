# Nets without wire, and open nets, in the final database
read_db $::env(ROUTE_ODB)
puts "design_is_routed [design_is_routed -verbose]"
