# the flow's reading of shift, which times what sign-off times
# The kit's clock gates give the falling arc from CLK to GCLK the condition ENA + !ENA * SE, and
# OpenSTA drops the rising arc, which has none, wherever the test controls make that condition
# true: with SE at 1 from scan_en at every gate from synthesis, and with ENA at 1 at the clock
# mux's scan gate. No rising edge of scan_clk would then reach clk_mc or a register behind a
# gate. Both pins of every gate are set to don't-care before the mode is read, so that the
# edges pass and the port budgets count from every register. Sign-off reaches the same arcs by
# reading the falling arc without its condition. The mux's gates for clk_hi and clk_lo stay
# closed, since the mode holds their clocks at 0.
namespace eval yerres {}
set yerres::dont_care_pins [dict create]
proc yerres::read_shift {} {
  suppress_message STA 1521
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^ICGx} [[$inst getMaster] getName]] } {
      foreach pin {ENA SE} {
        set_logic_dc [get_pins [$inst getName]/$pin]
        dict set yerres::dont_care_pins [string map {\\ ""} [$inst getName]]/$pin 1
      }
    }
  }
  read_sdc constraints/shift.sdc
}

# The placement estimate gives the signal nets of scan_clk's network (the port buffer's net to
# the five roots and the scan gate's output) the signal wire, where the router takes them high,
# and on r18 it read the roots up to 28 ps apart at the fast corner against 5 ps extracted. A
# timing run that estimates shift marks them as clock nets before its first estimate, so that the
# port budgets see them too, and must not write the database afterwards. The walk follows
# scan_clk forward through every cell that is not a register, latch or macro.
proc yerres::shift_clock_nets {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_clk]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "shift_view: scan_clk has no net"
  }
  set waiting [list [$port getNet]]
  set seen [dict create]
  set marked 0
  while { [llength $waiting] > 0 } {
    set waiting [lassign $waiting net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [$net getSigType] == "SIGNAL" } {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $marked
}
