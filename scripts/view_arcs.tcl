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
if { [setting ARCS_SPEF none] ne "none" } {
  read_spef [need_file [setting ARCS_SPEF]]
}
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

# Operating points
# Each point is the clock ports' slew, the other inputs' slew and the output
# load, and which arcs it needs. The derated model is built from sweeps of one
# of them at a time, and checked at points where they all move.
if { [info exists ::env(ARCS_POINTS)] && $::env(ARCS_POINTS) ne "" } {
  set points $::env(ARCS_POINTS)
} else {
  set slew [setting ARCS_SLEW 0]
  set points [list "$slew,$slew,[setting ARCS_LOAD 0.020],all"]
}

# Arcs
# A port arc is read from the worst path through the port, without the port
# budget or clock uncertainty. Setup is late data less early capture latency
# plus the setup time, hold is late capture latency plus the hold time less
# early data, and an output's arc is its arrival after the launching edge.
proc launch_clock { start tag_clock } {
  if { [get_ports -quiet $start] ne "" } {
    return ""
  }
  foreach clock [get_property [get_pins $start] clocks] {
    return $clock
  }

  # A timing model's path starts at its output pin, and only the path's tag
  # names the launching clock
  if { $tag_clock ne "" && [get_clocks -quiet $tag_clock] ne "" } {
    return [get_clocks $tag_clock]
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

# Each input's worst setup and hold path, of either data edge or of each, to
# each clock. A path search frees the paths of the one before, so each search's
# paths are written out before the next.
proc input_arcs { handle at ports } {
  set count 0
  set from [expr {[setting ARCS_EDGES worst] eq "both" ? {-rise_from -fall_from} : {-from}}]
  foreach port $ports {
    set port_name [get_full_name $port]
    foreach {kind delay} {setup max hold min} {
      foreach option $from {
        # One search per capture clock, because a timing model holds a port's
        # checks to both clocks on one pin and one search finds only the worst
        foreach clock [all_clocks] {
          foreach path_end [find_timing_paths $option $port -to $clock -path_delay $delay -group_path_count 1 \
              -endpoint_path_count 1] {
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
            puts $handle [format "%s %s %s %s %s %.5f %s" $at $port_name [clock_port [$path_end target_clk]] $kind \
              $edge [expr {$value * 1e9}] [get_full_name [$path_end pin]]]
            incr count
          }
        }
      }
    }
  }
  return $count
}

# Latest and earliest clock arrival at the registers of each clock. A timing
# model has no registers of its own, so it gives none.
proc latency_arcs { handle at } {
  set count 0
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
    if { $latest eq "" || $earliest eq "" } {
      continue
    }
    set port_name [clock_port $clock]
    foreach edge {rise fall} {
      puts $handle [format "%s %s %s latency_late %s %.5f -" $at $port_name $port_name $edge $latest]
      puts $handle [format "%s %s %s latency_early %s %.5f -" $at $port_name $port_name $edge $earliest]
      incr count 2
    }
  }
  return $count
}

# Each output's latest and earliest arrival, by edge and launching clock. The
# paths are read before any clock of their registers is looked up, since that
# look-up may search again and free them.
proc output_arcs { handle at } {
  set count 0
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {kind delay} {late max early min} {
        set found {}
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay $delay \
            -group_path_count 8 -endpoint_path_count 8] {
          if { ![$path_end is_unconstrained] } {
            set tag_clock ""
            regexp {^\S+ \S+ \S+ (\S+) [\^v] clk_src} [[$path_end path] tag] -> tag_clock
            lappend found [list [get_full_name [[[$path_end path] start_path] pin]] [$path_end data_arrival_time] $tag_clock]
          }
        }
        set launches {}
        foreach item $found {
          lassign $item start value tag_clock
          set clock [launch_clock $start $tag_clock]
          if { $clock eq "" || [dict exists $launches [set launch [clock_port $clock]]] } {
            continue
          }
          dict set launches $launch $value
          puts $handle [format "%s %s %s %s %s %.5f -" $at $port_name $launch $kind $edge [expr {$value * 1e9}]]
          incr count
        }
      }
    }
  }
  return $count
}

# Arcs at each point
set clock_ports [lmap clock [all_clocks] { clock_port $clock }]
set data_inputs [lmap port [all_inputs] { if { [get_full_name $port] in $clock_ports } { continue }; set port }]
set out [setting ARCS_OUT]
set handle [open $out w]
puts $handle "clock_slew data_slew load port clock kind edge value_ns endpoint"
set arcs 0
foreach point $points {
  set start [clock seconds]
  set before $arcs
  lassign [split $point ,] clock_slew data_slew load parts
  set_input_transition $clock_slew [get_ports $clock_ports]
  set_input_transition $data_slew $data_inputs
  set_load $load [all_outputs]
  set at "$clock_slew $data_slew $load"
  if { $parts ne "outputs" } {
    incr arcs [input_arcs $handle $at $data_inputs]
  }
  if { $parts eq "all" } {
    incr arcs [latency_arcs $handle $at]
  }
  if { $parts ne "inputs" } {
    incr arcs [output_arcs $handle $at]
  }
  flush $handle
  puts "view_arcs: point $point, [expr {$arcs - $before}] arcs in [expr {[clock seconds] - $start}] s"
}
close $handle
puts "view_arcs: $arcs arcs at [llength $points] points written to $out"
