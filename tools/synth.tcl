set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# Standard cells first, because the first file sets the units (ps, fF)
foreach lib [concat $env(SYNTH_LIBS) $env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

source $env(SYNTH_DONT_USE)
set_dont_use $dont_use_cells

# SETTINGS
set_thread_count $env(SYNTH_THREADS)

# Registers keep their RTL names and are not merged or dropped when constant,
# so that the sign-off RTL check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT is priced up so that it goes only where a path needs it
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# DESIGN
set read_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
foreach define $env(SYNTH_DEFINES) {
  lappend read_options -define $define
}
read_rtl {*}$read_options {*}$env(SYNTH_SOURCES)

foreach module $env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy $module
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers. Without a
# latency, gatesyn would add its own clock tree estimate to every port path.
set_clock_latency 0 [all_clocks]

# Layout derates late paths by 5%. Synthesis takes a further 5% as room for
# what placement and the clock tree lose.
set_timing_derate -late $env(SYNTH_LATE_DERATE)

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# NETLIST AND REFERENCE
write_netlist -flat -paths $out/synth.v
write_reference -findings $out/reference.found $out/reference.v
