# static drop of one level's supply nets, or the via landings on its partitions (LEVEL_TASK feeds)

set block_only [expr {$::env(LEVEL_TASK) eq "feeds"}]
set given_power [expr {[info exists ::env(LEVEL_WORKLOAD)] && $::env(LEVEL_WORKLOAD) ne ""}]

# With Liberty loaded the solver takes each cell's power from the timer and ignores the power set on
# it, so a run on the workload's power reads no Liberty.
if {!$block_only && !$given_power} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*]] {
    if {![string match *FAKE* $lib] && ![string match *_SRAM_* $lib]} {
      read_liberty $lib
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
}
read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "BLOCK [$block getName]"

# via landings on the partitions' M5 pins, in the top's coordinates
if {$block_only} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    puts "PARTITION [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach name {VDD VSS} {
      # a via of the top's own grid may stand inside the partition's box, off the partition's pins
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
          foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] eq "M5"} {
              lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
          }
        }
      }
      foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia]} {
            continue
          }
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getBottomLayer] getName] ne "M5"} {
            continue
          }
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set on_pin 0
          foreach pin $pins {
            lassign $pin left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
              set on_pin 1
              break
            }
          }
          if {$on_pin} {
            puts "LANDING [$inst getName] $name $x $y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          }
        }
      }
    }
  }
  puts "UNITS $units"
  puts "END"
  exit
}

# vectorless power at the typical corner: clocks at their functional periods, test held off
foreach {port period} {clk 1000 cfg_clk 10000} {
  if {[llength [get_ports -quiet $port]]} {
    create_clock -name $port -period $period [get_ports $port]
  }
}
foreach port {scan_en test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    set_case_analysis 0 [get_ports $port]
  }
}

# the platform gives M8 and M9 no resistance, and the solver stops without one
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# each SRAM draws at least the floor, and each partition what its own analysis found
set floor $::env(SRAM_FLOOR_W)
set given [dict create]
if {$::env(LEVEL_POWERS) ne ""} {
  set stream [open $::env(LEVEL_POWERS)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
      dict set given {*}$line
    }
  }
  close $stream
}

# workload power of each instance, from a sign-off run's power report, in place of the vectorless figure
set workload [dict create]
if {$given_power} {
  set stream [open $::env(LEVEL_WORKLOAD)]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set workload [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
}
set unlisted 0
set total 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  set watts 0.0
  # the report writes bus bits without the database's escapes
  set plain [string map {\\\[ \[ \\\] \]} $name]
  if {[dict size $workload] && [dict exists $workload $plain]} {
    set watts [dict get $workload $plain]
  } elseif {[dict size $workload]} {
    incr unlisted
  } elseif {$sta_inst ne "NULL" && [$sta_inst liberty_cell] ne "NULL"} {
    set watts [lindex [sta::instance_power $sta_inst $scene] 3]
  }
  if {[dict exists $given $name]} {
    set watts [dict get $given $name]
    puts "GIVEN $name $watts"
  } elseif {[string match fakeram* [$master getName]]} {
    puts "SRAM $name $watts"
    set watts [expr {max($watts, $floor)}]
  } elseif {[$master isBlock]} {
    puts "ERROR no power given for the block $name"
    exit 1
  }
  psm::set_inst_power $inst $scene $watts
  set total [expr {$total + $watts}]
}
puts "POWER $total"
puts "UNLISTED $unlisted"

# feed points replace the pins, which stay as the straps' own wires
set sources [dict create]
if {$::env(LEVEL_SOURCES) ne ""} {
  set stream [open $::env(LEVEL_SOURCES)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 6} {
      dict lappend sources [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $stream
}

set tech [ord::get_db_tech]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set_pdnsim_net_voltage -net $name -voltage [expr {[$net getSigType] eq "POWER" ? $::env(SUPPLY_V) : 0.0}]
  if {[dict exists $sources $name]} {
    # a feed point off the net's straps would leave the solver a floating pin
    set straps {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          lappend straps [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach source [dict get $sources $name] {
      lassign $source layer x0 y0 x1 y1
      set under 0
      foreach strap $straps {
        lassign $strap on left bottom right top
        if {$on eq $layer && $left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
          set under 1
          break
        }
      }
      if {!$under} {
        puts "OFF $name $layer [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]"
      }
    }
    set port [lindex [$net getBTerms] 0]
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    set pin [odb::dbBPin_create $port]
    foreach source [dict get $sources $name] {
      lassign $source layer x0 y0 x1 y1
      odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $pin setPlacementStatus FIRM
    puts "SOURCES $name [llength [dict get $sources $name]]"
  } else {
    set count 0
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        incr count [llength [$pin getBoxes]]
      }
    }
    puts "SOURCES $name pins $count"
  }
}

foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $::env(LEVEL_OUT)/$name.voltage.csv
  puts "ANALYZED $name"
}

# The solver ties a block's supply pins to one node at the block's middle, so the current runs along
# the pins' M5 straps, which belong to the partition. With M5 near ideal, that node reads the top's
# voltage at the landings of its vias.
if {[info exists ::env(LEVEL_LANDINGS)]} {
  [$tech findLayer M5] setResistance 1e-6
  foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $::env(LEVEL_OUT)/$name.landings.voltage.csv
    puts "ANALYZED $name at the landings"
  }
}
puts "END"
