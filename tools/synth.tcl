# Synthesis of zastrugi_dba

set platform $env(PLATFORM_DIR)
set libdir $platform/lib/NLDM

# slow libraries, every threshold flavour, macros last
foreach vt $env(ASAP7_USE_VT) {
  read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $env(MACRO_NAMES) {
  read_liberty $libdir/$macro.lib
}

# wires and cell sizes
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

# bar cells the layout cannot scan or route well
# DFFHQx4 has Q and no scan twin, so the flops must come out as DFFHQN.
set_dont_use $env(SYNTH_DONT_USE)

# sources from the file list, whose paths count from the project folder
set sources {}
set list [open $env(RTL_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources [file join $env(PROJECT_DIR) $line]
}
close $list

# take the lane count from the RTL unless the build names one
set parameters {}
if {[info exists env(SEARCH_LANES)] && $env(SEARCH_LANES) ne ""} {
  lappend parameters -parameter SEARCH_LANES=$env(SEARCH_LANES)
  puts "SEARCH_LANES = $env(SEARCH_LANES)"
} else {
  puts "SEARCH_LANES from the RTL default"
}
read_rtl -top $env(DESIGN_NAME) {*}$parameters $sources

# keep the units apart, so that every cell carries the name of its unit
# The netlist is still written flat.
set_keep_hierarchy $env(SYNTH_UNITS)

# keep every register of the source, in its own polarity
# The sign-off check pairs registers by name with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register enables
# The gate's SE pin is tied low here, and the layout joins it to the scan enable.
if {[info exists env(SYNTH_CLOCK_GATE)] && $env(SYNTH_CLOCK_GATE) ne ""} {
  unset_dont_use $env(SYNTH_CLOCK_GATE)
  set_clock_gating -cells $env(SYNTH_CLOCK_GATE)
}

set_thread_count $env(SYNTH_THREADS)

# constraints of the layout flow
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# leave room for wires and the clock tree
# Synthesis spends every picosecond that its estimate leaves, and the layout then lost 80 to
# 150 ps to wires, skew and derates on the same paths. It therefore builds the core clock
# against SYNTH_SETUP_MARGIN ps of setup uncertainty beyond the constraints' 27 ps.
if {[info exists env(SYNTH_SETUP_MARGIN)] && $env(SYNTH_SETUP_MARGIN) ne ""} {
  set_clock_uncertainty -setup [expr {27 + $env(SYNTH_SETUP_MARGIN)}] [get_clocks core_clk]
  puts "core_clk setup uncertainty for synthesis: [expr {27 + $env(SYNTH_SETUP_MARGIN)}] ps"
}

# keep the scan enable by name for the layout scripts
# The clock roots stay free, because a kept net takes no clock gates behind it.
set_dont_touch [get_nets $env(SYNTH_KEEP_NETS)]

synthesize -effort $env(SYNTH_EFFORT)

# results
report_results
report_cell_usage > $env(SYNTH_DIR)/cell_usage.txt
report_checks -path_count 5 > $env(SYNTH_DIR)/timing.txt
write_netlist -flat -paths $env(SYNTH_NETLIST)
