# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable that the clock and reset unit drives
set se [$block findNet se]
if {$se eq "NULL"} {
  error "no scan enable net named se"
}

# swap each DFFHQN for the SDFH of its size and flavour
# Both keep their QN polarity. The negative-edge clock-control flops (DFFLQN) stay as they are,
# and so does every instance that SCAN_EXCLUDE names.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)(_ASAP7_\w+)$} $master_name -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set listed 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {$listed} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFH$size$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin SDFH$size$flavour for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $se
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept kept as listed"

# open every register clock gate in shift
# Synthesis ties SE low on the gates that it infers. The SRAM gates have no test enable, so
# their SE stays low and scan_mode stops the SRAM clocks.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {[$inst findITerm GCLK] eq "NULL" || $test_enable eq "NULL" || [$test_enable getNet] eq $se} {
    continue
  }
  set clocks_flops 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
      set clocks_flops 1
    }
  }
  if {!$clocks_flops} {
    continue
  }
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $se
  if {$tie_net ne "NULL"} {
    dict set ties [$tie_net getName] $tie_net
  }
  incr joined
}

# drop tie cells that drive nothing now
set dropped 0
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "Clock gates joined to the scan enable: $joined, tie cells dropped: $dropped"

# buffer the scan outputs
# Each scan_out port is driven straight by its chain's AND gate, which the flow's port
# buffering passes by, so every port gets a buffer of its own between gate and pin. The
# buffers are kept from repair, which otherwise removed 12 of the 16 during placement.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "[$bterm getName] has no driver"
  }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set gate_net [odb::dbNet_create $block scan_out_gate_$index]
  $driver disconnect
  $driver connect $gate_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1
  incr buffered
}
puts "Scan outputs buffered: $buffered"

# keep the stagger delay lines and the retiming flops' clock buffer
# Their hold buffers are on the dont-use list, so repair removed all 24 and the group
# test clocks lost their stagger.
set kept_delays 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./](u_delay_\d+|u_retime_clock)[./]} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_delays
  }
}
if {$kept_delays == 0} {
  error "no stagger delay line cells found"
}
puts "Stagger delay line cells kept: $kept_delays"
