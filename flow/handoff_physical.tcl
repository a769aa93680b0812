# Hand-off netlists, parasitics and abstract

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_DIR)

# write the netlist with every cell
write_verilog $out/${design}_physical.v

# write it without fill, taps and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only masters left out: [llength $physical]"
write_verilog -remove_cells $physical $out/${design}.v

# extract the routed wires
# The platform's rules hold one model, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $out/${design}_$corner.spef
}

# expose the M8 straps as supply pins
# The grid makes pins of the M9 straps alone. Here the M8 straps become pins as well, and
# the supply wires and vias above M7 are removed from the loaded copy, so that the abstract
# obstructs M1 to M7 only and the top can join the block on M8 or M9. Nothing is saved.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level == 8 && ![$box isVia]} {
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr pins
      }
      if {$level >= 8} {
        odb::dbSBox_destroy $box
      }
    }
  }
  puts "$name: $pins M8 straps made pins"
}

# write the abstract
write_abstract_lef -bloat_occupied_layers $out/${design}.lef
