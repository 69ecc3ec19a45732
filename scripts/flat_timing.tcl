# One OpenSTA session of the flat timing checks: one level, mode and corner.
# scripts/flat_timing.py sets the TIMING_* variables and reads what this writes.
set out $::env(TIMING_OUT)
set level $::env(TIMING_LEVEL)
set checks $::env(TIMING_CHECKS)
file mkdir $out
set summary [open $out/summary.txt w]

proc note {key value} {
  puts $::summary "$key $value"
  flush $::summary
}

# An unconnected pin gives the net NULL
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Early and late arrival of each clock's rising edge at a pin, keyed
# CLOCK,min and CLOCK,max, from the clock paths that reach it
proc clock_rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        set key $clock,$side
        if {![dict exists $found $key]} {
          dict set found $key $time
        } elseif {$side eq "min"} {
          dict set found $key [expr {min($time, [dict get $found $key])}]
        } else {
          dict set found $key [expr {max($time, [dict get $found $key])}]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc rise_midpoint {pin clock} {
  set found [clock_rise_arrivals $pin]
  if {![dict exists $found $clock,min]} {
    return ""
  }
  return [expr {([dict get $found $clock,min] + [dict get $found $clock,max]) / 2}]
}

# One line for each clock that reaches a pin
proc write_arrivals {channel pin} {
  set found [clock_rise_arrivals $pin]
  set clocks {}
  foreach key [dict keys $found] {
    set clock [lindex [split $key ,] 0]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  if {![llength $clocks]} {
    puts $channel "[get_full_name $pin]\t-\t-\t-"
  }
  foreach clock $clocks {
    puts $channel "[get_full_name $pin]\t$clock\t[dict get $found $clock,min]\t[dict get $found $clock,max]"
  }
}

# The pins of the clock path that reaches a pin, back to its source. Each
# step takes the one timing arc into the pin that carries the clock and is
# not switched off by the constraints, such as the selected input of a
# clock selector.
proc clock_path_back {pin} {
  set trace [list $pin]
  while {1} {
    set vertex [lindex [$pin vertices] 0]
    set inputs {}
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge is_disabled_constraint] || [$edge is_disabled_constant] || [$edge is_disabled_loop]} {
        continue
      }
      if {[sta::is_clock [$edge from_pin]] && [$edge from_pin] ni $inputs} {
        lappend inputs [$edge from_pin]
      }
    }
    $edges finish
    if {[llength $inputs] != 1} {
      return $trace
    }
    set pin [lindex $inputs 0]
    lappend trace $pin
  }
}

# The head instance that holds a pin, or top
proc level_of {name heads} {
  set parts [split $name /]
  if {[llength $parts] > 1 && [lindex $parts 0] in $heads} {
    return [lindex $parts 0]
  }
  return top
}

proc is_memory_pin {pin} {
  return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
}

# Libraries of the corner
foreach library $::env(TIMING_LIBERTY) {
  read_liberty $library
}

# Netlists. The top's netlist has no body for ssv_head, so the head's own
# netlist fills in all four instances.
read_verilog $::env(TIMING_HEAD_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(TIMING_TOP_NETLIST)
  link_design ssv_top
} else {
  link_design ssv_head
}

set heads {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq "ssv_head"} {
    lappend heads [get_full_name $cell]
  }
}
note heads [join $heads ,]

# Cells without Liberty
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    incr unlinked
    if {$unlinked <= 20} {
      note unlinked_cell "[get_full_name $cell] [get_property $cell ref_name]"
    }
  }
}
note unlinked $unlinked

# Parasitics, the top's and each head's under its instance
if {$::env(TIMING_HEAD_SPEF) ne ""} {
  if {$level eq "flat"} {
    read_spef $::env(TIMING_TOP_SPEF)
    foreach head $heads {
      read_spef -path $head $::env(TIMING_HEAD_SPEF)
    }
  } else {
    read_spef $::env(TIMING_HEAD_SPEF)
  }
  note parasitics extracted
} else {
  note parasitics none
}

# Drivers left without parasitics. Outputs that drive nothing, such as the
# tree's dummy loads, need none and are not counted.
set unannotated 0
set listing ""
if {$::env(TIMING_HEAD_SPEF) ne ""} {
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set channel [open $out/annotation.txt]
  set listing [read $channel]
  close $channel
}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [net_of $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  incr unannotated
  if {$unannotated <= 20} {
    note unannotated_driver $name
  }
}
note unannotated $unannotated

# The top's port budgets count from the mean clock arrival at the top's own
# registers, since in the top's sign-off the heads are macros. Flat, the
# procedure that the constraints source would also average the heads' registers,
# which moved the reference 1.0 ns late on run top-17 and showed hold misses
# at the top's outputs that no real path has. The procedure's list of registers
# is cut to the top's own after each time it is sourced.
proc top_registers_only {} {
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        if {[::level_of $name $::heads] eq "top" && ![::is_memory_pin [get_pins $name]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave [list apply {{command args} {
  if {[file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    top_registers_only
  }
}}]

# Constraints of the mode, with the clocks propagated through the built tree
# as the sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The constraints already carry the 5% derates. They are set again here
# because the flat run must not lose them if a mode file is edited.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

foreach clock [all_clocks] {
  note clock "[get_full_name $clock] [get_property $clock period]"
}

# Arrivals are searched on demand, and the clock paths read below need them
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Port budgets count from the register that the constraints pick nearest
# the mean clock arrival of the top's own registers, and that mean is noted
# beside it as a check of the cut above.
foreach name [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $name -> clock label
  set reference [rise_midpoint $::clock_arrival::chosen($name) $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[level_of [get_full_name $pin] $heads] ne "top" || [is_memory_pin $pin]} {
      continue
    }
    set time [rise_midpoint $pin $clock]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  set mean [expr {$count ? $total / $count : ""}]
  note port_reference "$clock $label $reference $mean"
}

# Slack, worst paths and paths across the head boundary
if {"timing" in $checks} {
  foreach side {max min} {
    report_worst_slack -$side -digits 4 > $out/worst_$side.txt
    report_tns -$side -digits 4 > $out/tns_$side.txt
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -format json > $out/paths_$side.json
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 3 > $out/paths_$side.rpt
  }
  # A path crosses a head's boundary where it reaches a load on the far
  # side of a net that passes a head pin. The worst slack of such loads
  # gives the worst crossing paths without a search through every pin.
  if {[llength $heads]} {
    set across {}
    foreach head $heads {
      foreach boundary [get_pins $head/*] {
        set drivers {}
        set loads {}
        set connected [$boundary connected_pin_iterator]
        while {[$connected has_next]} {
          set pin [$connected next]
          if {![$pin is_leaf] && ![$pin is_top_level_port]} {
            continue
          }
          if {[$pin is_driver]} {
            lappend drivers $pin
          } elseif {[$pin is_load] && ![sta::is_clock $pin]} {
            lappend loads $pin
          }
        }
        $connected finish
        if {[llength $drivers] != 1} {
          continue
        }
        set side [level_of [get_full_name [lindex $drivers 0]] $heads]
        foreach pin $loads {
          if {[level_of [get_full_name $pin] $heads] ne $side} {
            dict set across [get_full_name $pin] $pin
          }
        }
      }
    }
    note boundary_loads [dict size $across]

    set table [open $out/boundary.tsv w]
    puts $table "pin\tsetup_slack_ns\thold_slack_ns"
    set slacks {max {} min {}}
    dict for {name pin} $across {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      puts $table "$name\t$setup\t$hold"
      if {[string is double -strict $setup]} {
        dict lappend slacks max [list $setup $pin]
      }
      if {[string is double -strict $hold]} {
        dict lappend slacks min [list $hold $pin]
      }
    }
    close $table

    foreach side {max min} {
      set rank 0
      foreach entry [lrange [lsort -real -index 0 [dict get $slacks $side]] 0 2] {
        incr rank
        report_checks -path_delay $side -through [lindex $entry 1] -format json > $out/boundary_${side}_$rank.json
      }
    }
  }
}

# Launch edge of each shift domain at its flops and latches: the arrival of
# the rising edge of the domain's clock, early and late, at each register's
# clock pin. Macros are not counted with the flops.
if {"stagger" in $checks} {
  set arrivals [open $out/arrivals.tsv w]
  puts $arrivals "pin\tclock\tearly_ns\tlate_ns"
  foreach pin [all_registers -clock_pins] {
    if {[is_memory_pin $pin]} {
      continue
    }
    write_arrivals $arrivals $pin
  }

  # Each domain's copy where it is defined, and the clock path back from
  # there to the clock port. The copies run through one delay chain, so
  # the report gives back the derates on the part that two paths have in
  # common.
  set sources [open $out/clock_sources.tsv w]
  puts $sources "pin\tclock\tearly_ns\tlate_ns"
  set traces [open $out/clock_traces.tsv w]
  puts $traces "domain_clock\tdepth\tpin\tearly_ns\tlate_ns"
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      if {[get_property $pin is_port]} {
        continue
      }
      write_arrivals $sources $pin
      set trace [clock_path_back $pin]
      set root [clock_rise_arrivals [lindex $trace end]]
      set master [lindex [split [lindex [dict keys $root] 0] ,] 0]
      set depth [llength $trace]
      foreach step $trace {
        incr depth -1
        set found [clock_rise_arrivals $step]
        if {[dict exists $found $master,min]} {
          set times "[dict get $found $master,min]\t[dict get $found $master,max]"
          puts $traces "[get_full_name $clock]\t$depth\t[get_full_name $step]\t$times"
        }
      }
    }
  }
  close $traces
  close $sources
  close $arrivals
}

# Slew at every pin of the clock network against the limit that the timer
# checks there, from Liberty and any design-wide set_max_transition
if {"clock_slew" in $checks} {
  set clock_pins 0
  set clock_nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    incr clock_pins
    set net [net_of $pin]
    if {$net ne ""} {
      dict set clock_nets [get_full_name $net] $net
    }
  }
  note clock_pins $clock_pins
  note clock_nets [dict size $clock_nets]
  file delete $out/clock_slew.txt
  dict for {name net} $clock_nets {
    report_check_types -max_slew -net $net -max_count 100000 -digits 4 \
      -no_line_splits >> $out/clock_slew.txt
  }
}

note done 1
close $summary
