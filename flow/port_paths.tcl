# Port paths that shift repair leaves alone

# In shift a port register of an early group launches before the mean arrival that the port
# budgets count from, and one of a late group captures after it, by up to 1.5 stagger steps
# (about 550 ps at SS). The report and grant ports and the MPCP time keep 320 to 410 ps of
# their 909 ps cycle for the neighbour in func, so hold cells of that size on their paths break
# func setup. Their outputs are held low in shift and their inputs reach only D pins, which
# shift does not time, so their nets are kept from shift repair.
proc keep_port_paths {patterns} {
  set block [ord::get_db_block]
  set kept {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }

    # walk from the port through buffers and inverters to the first other cell
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  puts "port path nets kept from repair: [llength $kept]"
  return $kept
}
