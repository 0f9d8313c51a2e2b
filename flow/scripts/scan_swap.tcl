# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt

# The kit's own scan replacement does not work on ASAP7, so each flop is rebuilt by hand with D, CLK
# and QN on their old nets, SE on scan_en and SI left open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 921 "scan_en is missing or has no net"
}
set enable_net [$scan_enable getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# any other flop or latch would break full scan
if {[llength $kept]} {
  utl::error FLW 923 "flops left without scan: [lsort -unique $kept]"
}
utl::info FLW 924 "swapped $swapped flops to SDFH"
