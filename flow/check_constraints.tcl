source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(MODE)

# constraints, where any timer warning (a name that matches nothing) fails the check. Shift is
# read as sign-off times it (shift_view.tcl), since OpenSTA would otherwise pass no clock edge
# through the clock gates that the test controls hold open.
source flow/shift_view.tcl
set reader [list read_sdc constraints/$mode.sdc]
if { $mode == "shift" } {
  set reader yerres::read_shift
}
utl::teeStringBegin
set failed [catch { {*}$reader } message]
set text [utl::teeStringEnd]
if { $failed } {
  error "check: constraints/$mode.sdc does not read: $message"
}
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $text]
if { $warnings > 0 } {
  error "check: $warnings timer warnings while reading constraints/$mode.sdc"
}
source flow/wire_rc.tcl
estimate_parasitics -placement

# untimed endpoints and registers of this mode
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
# endpoints reached only from a reset pin under a max delay carry no clock requirement, so
# check_setup lists them, though the bound times them.
set bounded [dict create]
foreach path_end [find_timing_paths -path_group {{path delay}} -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set bounded [get_full_name [get_property $path_end endpoint]] 1
}

set kind ""
set untimed {}
foreach line [split $text "\n"] {
  if { [regexp {^Warning: There (is|are) \d+ (.*)$} $line -> verb what] } {
    switch -regexp $what {
      {unconstrained endpoint} { set kind unconstrained }
      {unclocked} { set kind unclocked }
      default { error "check: $mode: $line" }
    }
    continue
  }
  if { [regexp {^\s+(\S+)$} $line -> name] && $kind != "" } {
    if { $kind == "unconstrained" && ([lsearch -exact $sources $name] >= 0 || [dict exists $bounded $name]) } {
      continue
    }
    # the clock gates' enables that the test controls hold in shift are don't-care in the view
    if { $kind == "unconstrained" && [dict exists $yerres::dont_care_pins [string map {\\ ""} $name]] } {
      continue
    }
    lappend untimed "$kind $name"
  } elseif { [string trim $line] != "" } {
    error "check: $mode: unparsed line from check_setup: $line"
  }
}
set stream [open $::env(REPORTS_DIR)/untimed_$mode.txt w]
puts $stream [join $untimed "\n"]
close $stream
puts "check: $mode read without warnings, [llength $untimed] endpoints or registers untimed in this mode"
