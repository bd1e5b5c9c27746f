# The final DEF with every fill shape turned into VSS wiring, so that an
# extraction that leaves fill out reads it as grounded metal
foreach lef [split $::env(FILL_LEFS)] {
  read_lef $lef
}
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
set vss [$block findNet VSS]
set swire [odb::dbSWire_create $vss ROUTED]
set count 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  odb::dbFill_destroy $fill
  incr count
}
if { $count == 0 || [llength [$block getFills]] != 0 } {
  puts "fill_as_metal: $count fill shapes moved, [llength [$block getFills]] left"
  exit 1
}
puts "fill_as_metal: $count fill shapes are VSS wiring now"
write_def $::env(FILL_METAL_DEF)
