# threshold-voltage trim of the routed patch variant, written as the logic variant
# trim.tcl reads its base variant's database, extraction and constraints and copies that
# variant's probes as the check's baseline. Here the base is a folder with the patch variant's
# database, extraction and constraints and the trim variant's probes, so that eco_check.tcl judges
# the logic variant against the routed layout before the patch.
source flow/lib.tcl
source flow/eco_lib.tcl

set staged $::env(RESULTS_DIR)/trim_base
file delete -force $staged
file mkdir $staged
# the database and the extraction are linked, and the small files that trim.tcl copies into the
# logic variant are copied, so that the variant holds no link
set files [list [yerres::env ECO_PATCH_DIR]/6_final.odb [yerres::env ECO_PATCH_DIR]/6_final.spef \
  [yerres::env ECO_PATCH_DIR]/6_final.sdc]
foreach mode $yerres::eco_modes {
  lappend files [yerres::env ECO_PROBE_DIR]/eco_probe_final_$mode.txt
}
foreach source $files {
  set target [file normalize $source]
  if { ![file exists $target] } {
    error "eco_logic_trim: $target is missing"
  }
  if { [file extension $target] in {.odb .spef} } {
    file link -symbolic $staged/[file tail $target] $target
  } else {
    file copy $target $staged/[file tail $target]
  }
}
set ::env(ECO_BASE_DIR) $staged
source flow/trim.tcl
file delete -force $staged
