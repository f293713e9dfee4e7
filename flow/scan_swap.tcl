# SCAN FLOP SWAP
# The kit's scan_replace does not work, so each DFFHQN becomes the SDFH of the
# same drive and Vt by hand. SDFH has no reset and only QN, like DFFHQN.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# A synchroniser's first stage may feed only its second stage, so it stays
# out of the chains.
set excluded_patterns {*sync*meta*}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]

  set excluded 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "Scan swap: $swapped flops to SDFH, $kept kept out of the chains"

# The stage's SDC is the synthesis SDC, whose names the swap keeps. Written
# from this session, the crossing exceptions on swapped registers would come
# out with an empty -from list, since they held the destroyed instances.
proc ::orfs_write_sdc {output_file} {
  if {$::env(WRITE_ODB_AND_SDC_EACH_STAGE)} {
    file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
  }
}
