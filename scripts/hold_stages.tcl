# Hold slack of one routed stage at each corner, and the endpoints that hold buffers pad, by class

source $::env(SCRIPTS_DIR)/load.tcl

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "hold_stages: $name is not set"
    exit 2
  }
  return $::env($name)
}

set stage [setting HOLD_STAGE]
set sdc [setting HOLD_SDC]
set out_path [setting HOLD_OUT]
if { ![file isfile [file join $::env(RESULTS_DIR) $stage]] } {
  puts "hold_stages: no $stage in $::env(RESULTS_DIR)"
  exit 2
}
load_design $stage $sdc

# Before the detailed route only the names of the hold buffers are wanted
if { [info exists ::env(HOLD_NAMES_ONLY)] && $::env(HOLD_NAMES_ONLY) } {
  set out [open $out_path w]
  foreach cell [get_cells -quiet hold*] {
    puts $out [get_full_name $cell]
  }
  close $out
  exit
}

# Extraction as the routed repair reads it
set rules [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
if { [info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne "" } {
  set rules $::env(RCX_RULES)
}
extract_parasitics -for_timing -ext_model_file $rules

# Worst hold and setup slack of every corner
set out [open $out_path w]
puts $out "stage $stage"
foreach corner [sta::corners] {
  set name [$corner name]
  foreach {kind delay} {hold min setup max} {
    set worst none
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -corner $name -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "none" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst eq "none" } {
      puts "hold_stages: no $kind path at corner $name"
      exit 2
    }
    puts $out [format "%s %s %.4f" $kind $name $worst]
  }
}

# Classes of the endpoints that a hold buffer pads: the buffer's fanout
# endpoints, each put in the first class that fits. EARLIER_HOLD names the
# hold buffers of the stages before the detailed route.
if { [info exists ::env(HOLD_CLASSES)] && $::env(HOLD_CLASSES) ne "" } {
  set earlier {}
  if { [info exists ::env(EARLIER_HOLD)] && [file isfile $::env(EARLIER_HOLD)] } {
    set source [open $::env(EARLIER_HOLD)]
    foreach name [split [string trim [read $source]] \n] {
      dict set earlier $name 1
    }
    close $source
  }
  set lane_master ""
  if { [info exists ::env(LANE_NAME)] } {
    set lane_master $::env(LANE_NAME)
  }
  set sram_master ""
  if { [info exists ::env(SRAM_NAME)] } {
    set sram_master $::env(SRAM_NAME)
  }

  proc owner_master { pin } {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell eq "" } {
      return ""
    }
    return [get_property $cell ref_name]
  }

  proc pin_name { pin } {
    set name [get_full_name $pin]
    return [string range $name [expr { [string last / $name] + 1 }] end]
  }

  set endpoints {}
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    set step [expr { [dict exists $earlier $name] ? "placed" : "routed" }]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach endpoint [get_fanout -from $output -endpoints_only] {
      set key [get_full_name $endpoint]
      if { ![dict exists $endpoints $key] } {
        dict set endpoints $key [list $endpoint $step]
      } elseif { $step eq "routed" } {
        dict set endpoints $key [list $endpoint routed]
      }
    }
  }

  set counts {}
  set examples {}
  dict for {key entry} $endpoints {
    lassign $entry endpoint step
    set class ""
    if { [get_ports -quiet $key] ne "" } {
      set class "output port"
    } else {
      set master [owner_master $endpoint]
      set pin [pin_name $endpoint]
      if { $pin in {SCD SCE} || ($master eq $lane_master && [string match scan_* $pin]) } {
        set class "scan path"
      } elseif { $master eq $sram_master } {
        set class "macro pin"
      } elseif { $master eq $lane_master } {
        set class "lane input"
      }
    }
    if { $class eq "" } {
      set class "register to register"
      set path [find_timing_paths -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if { $path ne "" } {
        set start [get_property [lindex $path 0] startpoint]
        if { [get_ports -quiet [get_full_name $start]] ne "" } {
          set class "input port"
        } else {
          set master [owner_master $start]
          if { $master eq $sram_master } {
            set class "macro pin"
          } elseif { $master eq $lane_master } {
            set class "lane output"
          }
        }
      }
    }
    dict incr counts "$class,$step"
    if { ![dict exists $examples $class] } {
      dict set examples $class $key
    }
  }

  set classes [open $::env(HOLD_CLASSES) w]
  puts $classes [format "%-22s %8s %8s %8s  %s" class placed routed total example]
  set totals {placed 0 routed 0}
  foreach class {"input port" "lane input" "lane output" "output port" "scan path" "macro pin" "register to register"} {
    set row {}
    foreach step {placed routed} {
      set count 0
      if { [dict exists $counts "$class,$step"] } {
        set count [dict get $counts "$class,$step"]
      }
      lappend row $count
      dict incr totals $step $count
    }
    set example ""
    if { [dict exists $examples $class] } {
      set example [dict get $examples $class]
    }
    puts $classes [format "%-22s %8d %8d %8d  %s" $class {*}$row [expr { [lindex $row 0] + [lindex $row 1] }] $example]
  }
  puts $classes [format "%-22s %8d %8d %8d" total [dict get $totals placed] [dict get $totals routed] \
    [expr { [dict get $totals placed] + [dict get $totals routed] }]]
  puts $classes [format "hold buffers %d, endpoints %d" [llength [get_cells -quiet hold*]] [dict size $endpoints]]
  close $classes
}

close $out
