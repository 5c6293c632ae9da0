source $::env(FLOW_DIR)/common/setup.tcl
layout::open_stage final 0

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction would
# take every via as a short. The platform's estimate of each via is put on
# its cut layer first.
set rc_file [open $layout::platform/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "no via resistance found in $layout::platform/setRC.tcl"
}

# EXTRACTION
# The kit's extraction rules hold one process corner, so one extraction
# serves every corner and each corner's file is a copy of it.
set rules $layout::platform/rcx_patterns.rules
set rules_file [open $rules]
set models [regexp -inline -line {^DensityRate\s+(\d+)} [read $rules_file]]
close $rules_file
if {[lindex $models 1] ne "1"} {
  error "$rules holds [lindex $models 1] process corners, and this script extracts only one"
}
extract_parasitics -ext_model_file $rules

foreach corner $::env(EXTRACT_CORNERS) {
  write_spef $layout::results/final_$corner.spef
}
