# cell area of one module alone, with the flow's mapping steps and no scan insertion
#   AREA_TOP=cdc_fifo AREA_PARAMS="WIDTH 46 SHOW_AHEAD 1" AREA_FILES="rtl/yerres_pkg.sv ..." AREA_OUT=x.stat yosys -c scripts/module_area.tcl
yosys -import

# libraries at SS, as synthesis reads them
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach pattern {asap7sc7p5t_*_RVT_SS_* asap7sc7p5t_*_LVT_SS_* asap7sc7p5t_*_SLVT_SS_* fakeregfile_*.lib} {
  lappend libraries {*}[lsort [glob $library_dir/$pattern]]
}
set lib_args {}
foreach library $libraries {
  lappend lib_args -liberty $library
  read_liberty -lib -ignore_miss_func $library
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*}

# elaboration
set params {}
foreach {key value} $::env(AREA_PARAMS) {
  lappend params -G $key=$value
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $::env(AREA_TOP) {*}$params {*}$::env(AREA_FILES)
hierarchy -check -top $::env(AREA_TOP)

# the steps of flow/synth.tcl
synth -flatten -noabc -run :fine
synth -top $::env(AREA_TOP) -noabc -run fine:
opt -purge
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_R.v
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -D 1250
opt_clean -purge

tee -o $::env(AREA_OUT) stat {*}$lib_args
