# Repeaters on long routed nets
#
# Nets between the intake on the west edge and the sizer cross the LLID store's SRAM row,
# about 200 um, and routed on M5 to M7 round the SRAMs' pins they come to 230 to 330 um.
# There the wire's resistance sets the slew at the far load: a BUFx24 driver still gave
# 0.315 ns at SS against the limit of 0.32 ns. Slew repair sizes the driver or puts a buffer
# beside the load, which leaves the wire as long, so a routed net of that kind is cut in two
# here by a buffer halfway along, in the nearest place that no SRAM covers.

# the boxes of the blocks (SRAMs) in microns
proc split_block_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

proc split_covered {x y boxes clearance} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 1
    }
  }
  return 0
}

# nearest point at the same height, then at the same x, that no block covers
proc split_free_point {x y boxes core} {
  set clearance 2.0
  lassign $core cx0 cy0 cx1 cy1
  for {set step 0} {$step < 400} {incr step} {
    foreach dx [list [expr {$step * 0.5}] [expr {-$step * 0.5}]] {
      set px [expr {$x + $dx}]
      if {$px > $cx0 + $clearance && $px < $cx1 - $clearance && ![split_covered $px $y $boxes $clearance]} {
        return [list $px $y]
      }
    }
  }
  for {set step 0} {$step < 400} {incr step} {
    foreach dy [list [expr {$step * 0.5}] [expr {-$step * 0.5}]] {
      set py [expr {$y + $dy}]
      if {$py > $cy0 + $clearance && $py < $cy1 - $clearance && ![split_covered $x $py $boxes $clearance]} {
        return [list $x $py]
      }
    }
  }
  error "no free place for a repeater near $x $y"
}

# Cut each signal net whose loads lie more than min_distance um from the driver and whose
# slew at one of those loads is over max_slew (ps, worst corner). Loads in kept cells (the
# clock gates) stay on the driver, since the buffer would change their pins' nets. The buffer drives the loads
# beyond half the distance to the farthest one, and stands halfway between the driver and
# their centre. Returns the new buffers.
proc split_long_nets {min_distance max_slew buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [split_block_boxes $block]
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
    [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far 0
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok lx ly
      set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
      lappend placed [list $iterm $lx $ly $distance]
      set far [expr {max($far, $distance)}]
    }
    if {$far < $min_distance} {
      continue
    }
    set far_loads {}
    set worst 0
    foreach entry $placed {
      lassign $entry iterm lx ly distance
      if {$distance > $far / 2.0} {
        lappend far_loads $entry
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst > $max_slew} {
      lappend chosen [list $net $driver $dx $dy $far_loads $far $worst [llength $loads]]
    }
  }

  set buffers {}
  foreach entry $chosen {
    lassign $entry net driver dx dy far_loads far worst load_count
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach load $far_loads {
      lassign $load iterm lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set n [llength $far_loads]
    set mx [expr {($dx + $sx / $n) / 2.0 / $dbu}]
    set my [expr {($dy + $sy / $n) / 2.0 / $dbu}]
    lassign [split_free_point $mx $my $boxes $core] px py
    set name [$net getName]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $px $py] \
      -buffer_name split_repeater -net_name split_net]
    # Repairs on estimated wires took such a repeater down to BUFx2, which gave 0.34 ns on
    # its routed half, so it keeps its size through the round.
    set_dont_touch $buffer
    lappend buffers $buffer
    puts [format "repeater %s on %s: %d of %d loads up to %.1f um away, slew %.1f ps, at %.1f %.1f" \
      [expr {[catch {get_full_name $buffer} full] ? $buffer : $full}] $name $n $load_count $far $worst $px $py]
  }
  puts "long nets cut by a repeater: [llength $buffers]"
  return $buffers
}
