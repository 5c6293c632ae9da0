namespace eval layout {
  variable platform $::env(PLATFORM_DIR)
}
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl

# VIEWS
read_lef $layout::platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $layout::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $layout::platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
