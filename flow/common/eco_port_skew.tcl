# registers at the ports that the routed tree clocks more than ECO_PORT_SKEW ps after the clock's mean
# (sourced by eco.tcl before the timing repair, on the extracted parasitics)
#
# The sign-off command holds each register that a port's path starts or ends at within 50 ps of the
# mean arrival over all of the clock's registers, at every corner. On clean_1's top the page-out
# arbiter's output register sat 55.7 ps after the mean at the slow corner, behind three of the tree
# builder's delay buffers (delaybuf_*), which the tree's own shortening (clock_branches.tcl) had kept
# on the placement's estimate. Here, a delay buffer on such a register's clock path is taken out (its
# loads moved to its input), nearest the root first and one a path, where every register behind it is
# later than the mean by more than the buffer's delay less ECO_PORT_SKEW at both corners, so that no
# port register is pushed past the limit on the early side.
set port_skew_limit $::env(ECO_PORT_SKEW)
set port_block [ord::get_db_block]

proc port_skew_time {pin_name corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

lassign [::clock_arrival::measure clk] port_clock port_pins port_means
if {![dict size $port_means]} {
  utl::error FLW 996 "eco port skew: clk reaches no register"
}
set port_mean [dict map {corner value} $port_means {sta::time_sta_ui $value}]

# registers that a port's path starts or ends at; the reset, test and scan pins are left out, since
# the functional mode holds them constant or cuts their paths
set port_inputs {}
set port_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name in {clk cfg_clk rst_n cfg_rst_n test_mode}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend port_inputs $port
  } else {
    lappend port_outputs $port
  }
}
set at_ports {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] eq "input"} {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}
# a path to an output starts at its register's output pin (clean_2: every output register was left out,
# and the page-out arbiter's output register, 81 ps late at sign-off, was never seen)
foreach path [find_timing_paths -to $port_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 50] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# each register's lateness at each corner and the delay buffers on its clock path, root last
set port_late {}
set port_chains {}
set port_over 0
set port_count 0
set port_late_at {}
dict for {pin corners} $port_pins {
  set name [get_full_name $pin]
  set late [dict map {corner value} $corners {expr {[sta::time_sta_ui $value] - [dict get $port_mean $corner]}}]
  dict set port_late $name $late
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      lappend chain [$inst getName]
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set port_chains $name $chain
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[dict exists $at_ports $instance]} {
    incr port_count
  }
  if {[dict exists $at_ports $instance] && max([dict get $late slow], [dict get $late fast]) > $port_skew_limit} {
    incr port_over
    dict set port_late_at $name 1
  }
}

set port_removed {}
if {$port_over} {
  # the delay buffers behind which a late port register sits, nearest the root first
  set candidates {}
  dict for {name one} $port_late_at {
    set chain [dict get $port_chains $name]
    set depth [llength $chain]
    foreach buffer [lreverse $chain] {
      dict set candidates $buffer [expr {min($depth, [dict exists $candidates $buffer] ? [dict get $candidates $buffer] : 99)}]
      incr depth -1
    }
  }
  set ordered [lmap entry [lsort -integer -decreasing -index 0 [lmap key [dict keys $candidates] {list [dict get $candidates $key] $key}]] {lindex $entry 1}]
  foreach buffer $ordered {
    set delays {}
    foreach corner {slow fast} {
      set out [port_skew_time $buffer/Y $corner]
      set in [port_skew_time $buffer/A $corner]
      if {$out eq "" || $in eq ""} {
        set delays {}
        break
      }
      dict set delays $corner [expr {$out - $in}]
    }
    if {![dict size $delays]} {
      continue
    }
    # every register behind it stays within the limit on the early side once it is gone, and none
    # behind a buffer taken out in this round
    set removable 1
    dict for {name chain} $port_chains {
      if {$buffer ni $chain} {
        continue
      }
      foreach other $port_removed {
        if {$other in $chain} {
          set removable 0
        }
      }
      foreach corner {slow fast} {
        if {[dict get $port_late $name $corner] - [dict get $delays $corner] < -$port_skew_limit} {
          set removable 0
        }
      }
    }
    if {!$removable} {
      continue
    }
    set inst [$port_block findInst $buffer]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend port_removed $buffer
    utl::info FLW 997 [format "eco port skew: %s taken out (%.1f ps slow, %.1f ps fast)" $buffer \
      [dict get $delays slow] [dict get $delays fast]]
  }
}
utl::info FLW 998 [format "eco port skew: %d of %d port registers over %.0f ps from the mean (%.1f ps slow, %.1f ps fast), %d delay buffers taken out" \
  $port_over $port_count $port_skew_limit [dict get $port_mean slow] [dict get $port_mean fast] [llength $port_removed]]
