# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and flavour
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan_replace does not work on ASAP7, so each flop is rebuilt in place under its own name.
# SI stays open here; the chains are stitched by placement once the cells have positions.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    lappend refused "[$inst getName] ([$master getName])"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ([$master getName])"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops with an asynchronous reset and latches have no scan twin and would break full scan.
if {[llength $refused]} {
  error "[llength $refused] sequential cells have no scan twin: [lrange $refused 0 9]"
}
utl::info FLW 30 "scan: $swapped flops swapped to SDFH/SDFL"

check_supplies
check_constraints
write_stage scan
