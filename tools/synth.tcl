lassign $argv top file_list sdc out_dir blackbox view_lib

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 8

# LIBRARIES
# Slow corner only. Standard cells first, since the first library sets the units.
read_liberty [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]
read_liberty [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeregfile_64x64.lib]
if {$view_lib ne "" && [file exists $view_lib]} {
  read_liberty $view_lib
}

# The platform's bars, and DFFHQx4, whose Q output has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -per_port

# SOURCES
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file
if {$blackbox ne ""} {
  read_rtl -top $top -ignore_assertions -blackbox $blackbox {*}$sources
} else {
  read_rtl -top $top -ignore_assertions {*}$sources
}

# REGISTERS
# Registers keep the source's names and values, so the sign-off's register match and eqcheck can
# pair them. Instantiated clock gates stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
