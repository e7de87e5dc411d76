source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# synchronizers off the scan chains
# only the synchronizers inside the modules named in SCAN_EXCLUDE_MODULES (the reset synchronizers
# and the clock mux) stay plain flops. slang elaborates every instance as a module of its own,
# named after its instance path, so a synchronizer is matched by the path of its parent. The cells
# are marked before flattening, because the module names are gone afterwards.
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
set parents {}
foreach module $::env(SCAN_EXCLUDE_MODULES) {
  set found [lsearch -all -inline -regexp $modules "^${module}\\$"]
  if { [llength $found] == 0 } {
    error "module $module is not in the design"
  }
  foreach name $found {
    lappend parents [string range $name [expr { [string first \$ $name] + 1 }] end].
  }
}
set marked 0
foreach name [lsearch -all -inline -regexp $modules {^sync_cell\$}] {
  set path [string range $name [expr { [string first \$ $name] + 1 }] end]
  foreach parent $parents {
    if { [string first $parent $path] == 0 } {
      setattr -set scan_exclude 1 "$name/c:*"
      incr marked
      break
    }
  }
}
if { $marked == 0 } {
  error "no synchronizer found inside $::env(SCAN_EXCLUDE_MODULES)"
}
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)

# generic synthesis
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# latches and clock gates
techmap -map $::env(LATCH_MAP_FILE)
# the bank table's open-row registers and the read queue's row and bank fields load on the
# pick's own decision. Behind a clock gate that decision must arrive a gate setup and the gate's
# clock lead earlier than at a flop, and 48 of r15's failing endpoints were such enables. These
# registers take their enable as a mux in front of the flop instead (40 of 121 gates fewer).
select -set ungated {*}[lmap pattern {u_bank_timers.open_row* u_rdq.row* u_rdq.bank*} { string cat $::env(DESIGN_NAME)/$pattern }]
dffunmap -ce-only @ungated
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
tee -q -o $::env(OBJECTS_DIR)/scan_exclude.txt select -list a:scan_exclude

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
