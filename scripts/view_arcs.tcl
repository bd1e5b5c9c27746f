# Port arcs of the routed block as its own timing gives them, one corner a session

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "view_arcs: $name is not set"
  exit 2
}

proc need_file { path } {
  if { ![file readable $path] } {
    puts "view_arcs: cannot read $path"
    exit 2
  }
  return $path
}

# Design and constraints
foreach library [setting ARCS_LIBERTY] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting ARCS_NETLIST]]
link_design [setting ARCS_TOP jarvis_glrt]
read_spef [need_file [setting ARCS_SPEF]]
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [setting ARCS_ROLE]
set ::clock_tree_built 1
read_sdc [need_file [setting ARCS_SDC]]
set_propagated_clock [all_clocks]

# The nominal case sets every derate back to 1, as the timing model writer sees the design
if { [setting ARCS_DERATES grade] eq "none" } {
  foreach kind {-cell_delay -net_delay} {
    foreach side {-early -late} {
      set_timing_derate $kind $side 1.0
    }
  }
}

# Operating point
# The derated model is anchored at the constraints' own point (ideal input
# slew and their output load), and checked at a second one.
set slew [setting ARCS_SLEW 0]
set load [setting ARCS_LOAD 0.020]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# Arcs
# A port arc is read from the worst path through the port, without the port
# budget or clock uncertainty. Setup is late data less early capture latency
# plus the setup time, hold is late capture latency plus the hold time less
# early data, and an output's arc is its arrival after the launching edge.
proc launch_clock { start } {
  if { [get_ports -quiet $start] ne "" } {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins $start]]] {
    foreach clock [get_property $pin clocks] {
      return $clock
    }
  }
  return ""
}

proc clock_port { clock } {
  get_full_name [lindex [get_property $clock sources] 0]
}

set scale 1e9
set out [setting ARCS_OUT]
set handle [open $out w]
puts $handle "port clock kind edge value_ns endpoint"
set arcs 0
set clock_ports [lmap clock [all_clocks] { clock_port $clock }]

# Each input's worst setup and hold path, of either data edge, to each clock
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if { $port_name in $clock_ports } {
    continue
  }
  foreach {kind delay} {setup max hold min} {
    foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if { [$path_end is_unconstrained] || [$path_end target_clk] eq "NULL" } {
        continue
      }
      set origin [[$path_end path] start_path]
      set edge [expr {[$origin edge] eq "^" ? "rise" : "fall"}]
      set data [expr {[$path_end data_arrival_time] - [$origin arrival]}]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      if { $kind eq "setup" } {
        set value [expr {$data + $margin - $latency}]
      } else {
        set value [expr {$latency + $margin - $data}]
      }
      puts $handle [format "%s %s %s %s %.5f %s" $port_name [clock_port [$path_end target_clk]] $kind $edge \
        [expr {$value * $scale}] [get_full_name [$path_end pin]]]
      incr arcs
    }
  }
}

# Latest and earliest clock arrival at the registers of each clock
foreach clock [all_clocks] {
  set latest ""
  set earliest ""
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if { [string is double -strict $late_arrival] && ($latest eq "" || $late_arrival > $latest) } {
      set latest $late_arrival
    }
    if { [string is double -strict $early_arrival] && ($earliest eq "" || $early_arrival < $earliest) } {
      set earliest $early_arrival
    }
  }
  set port_name [clock_port $clock]
  foreach edge {rise fall} {
    puts $handle [format "%s %s latency_late %s %.5f -" $port_name $port_name $edge $latest]
    puts $handle [format "%s %s latency_early %s %.5f -" $port_name $port_name $edge $earliest]
    incr arcs 2
  }
}

# Each output's latest and earliest arrival, by edge and launching clock. The
# paths are read before any clock of their registers is looked up, since that
# look-up may search again and free them.
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {kind delay} {late max early min} {
      set found {}
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay $delay \
          -group_path_count 8 -endpoint_path_count 8] {
        if { ![$path_end is_unconstrained] } {
          lappend found [list [get_full_name [[[$path_end path] start_path] pin]] [$path_end data_arrival_time]]
        }
      }
      set launches {}
      foreach item $found {
        lassign $item start value
        set clock [launch_clock $start]
        if { $clock eq "" || [dict exists $launches [set launch [clock_port $clock]]] } {
          continue
        }
        dict set launches $launch $value
        puts $handle [format "%s %s %s %s %.5f -" $port_name $launch $kind $edge [expr {$value * $scale}]]
        incr arcs
      }
    }
  }
}

close $handle
puts "view_arcs: $arcs arcs written to $out"
