# cells of the logic patch, at the slow corner, with the flow's cell list
yosys -import
set lib_args {}
foreach lib $::env(LIB_FILES) {
  if { [string match *fakeregfile* $lib] } {
    continue
  }
  read_liberty -lib $lib
  if { [string match *_RVT_* $lib] } {
    lappend lib_args -liberty $lib
  }
}

# cells that the patch places itself are kept as they are
read_verilog $::env(PATCH_V)
synth -flatten -top eco_patch
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
abc {*}$lib_args {*}$dont_use_args
opt_clean -purge

# a port read straight from another would leave an assignment without a cell
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert
write_verilog -noattr -noexpr $::env(PATCH_CELLS)
