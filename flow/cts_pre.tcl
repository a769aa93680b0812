# SRAM clock gates before the tree

# Every SRAM clock pin hangs on a clock gate of its own, whose clock pin is a leaf of the
# register tree. The tree builder balances the gate and the SRAM behind it against the
# registers, which put the SRAM clocks within 25 ps of the register mean. Taking the SRAM
# pins off during the tree left them 80 to 120 ps late, because the gate's own delay was
# then not balanced.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
    error "SRAM [$inst getName] is not clocked through a clock gate"
  }

  # size the gate up
  # An ICGx1 took about 200 ps at SS to drive the SRAM clock pin.
  regsub {ICGx\d+} [[$gate getMaster] getName] ICGx4 stronger
  set master [$db findMaster $stronger]
  if {$master ne "NULL"} {
    $gate swapMaster $master
  }

  # put the gate beside the clock pin, just outside the 5 um halo
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set halo [expr {round(5.5 * $dbu)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
puts "SRAM clock gates sized and placed at their pins: $moved"
