# Nominal extraction of a routed level from its DEF, as the sign-off extracts it

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "extract_def: $name is not set"
    exit 2
  }
}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The tree builder escapes the slashes of names under a kept module, and
# the netlists name them plainly
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regsub -all {\\/} [$object getName] / plain] } {
    $object rename $plain
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_def: [llength [$block getNets]] nets of [$block getName] written to $::env(EXTRACT_SPEF)"
