# Hold cells by the class of path that asked for them

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DB) $::env(HOLD_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# follow a hold cell's output through buffers to the pins that it feeds
# Repair names its hold cells hold<N>, and a chain of them ends at one sink.
proc sinks_of {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        set master [[$next getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend queue $next
        } else {
          lappend found [list pin $master [[$sink getMTerm] getName] [$next getName]]
        }
      }
    }
  }
  return $found
}

# the class of one sink
proc sink_class {sink} {
  if {[lindex $sink 0] eq "port"} {
    return "output port"
  }
  lassign $sink - master pin name
  if {[string match fakeram* $master]} {
    return "SRAM input"
  }
  if {[string match SDFH* $master] && $pin eq "SI"} {
    return "scan chain (SI)"
  }
  if {[string match SDFH* $master] && $pin eq "SE"} {
    return "scan enable"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    return "flop D"
  }
  return "logic"
}

# the class of the path that a hold cell sits on, found from its sinks and its source
proc source_is_port {inst} {
  set current $inst
  for {set step 0} {$step < 200} {incr step} {
    set input [$current findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set current $driver
  }
  return 0
}

set area [dict create]
set count [dict create]
set total_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set classes [lsort -unique [lmap sink [sinks_of $inst] {sink_class $sink}]]
  if {[llength $classes] != 1} {
    set class "mixed: [join $classes {, }]"
  } else {
    set class [lindex $classes 0]
  }
  if {$class eq "flop D" && [source_is_port $inst]} {
    set class "input port to flop D"
  }
  dict incr count $class
  dict set area $class [expr {[dict exists $area $class] ? [dict get $area $class] + $size : $size}]
  set total_area [expr {$total_area + $size}]
}

# report
set out [open $::env(REPORTS_DIR)/hold_classes.rpt w]
set line [format "%-40s %7s %9s %7s" class cells "area um2" "% cells"]
puts $line
puts $out $line
foreach class [lsort [dict keys $count]] {
  set line [format "%-40s %7d %9.1f %7.2f" $class [dict get $count $class] [dict get $area $class] \
    [expr {100.0 * [dict get $area $class] / $cell_area}]]
  puts $line
  puts $out $line
}
set line [format "%-40s %7d %9.1f %7.2f" total [tcl::mathop::+ {*}[dict values $count]] $total_area [expr {100.0 * $total_area / $cell_area}]]
puts $line
puts $out $line
close $out
