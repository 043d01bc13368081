# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of its drive and Vt, with SE on scan_en and SI left for the stitch
# after global placement. Flops with an asynchronous reset have no scan twin and stay as they are.
# Done with odb, because scan_replace crashes on this platform.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

# Exceptions that name a swapped flop were dropped with it; reading the constraints again gives
# them to the new flop of the same name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
