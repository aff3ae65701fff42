# SCAN FLOP SWAP
# ASAP7's scan flops have only QN, like DFFHQN, so each plain flop is swapped for the SDFH (or SDFL)
# of the same drive and threshold, under its own name. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "scan_en has no net in the netlist"
}

# A divider's register is clocked from a buffer at the clock pin, ahead of the tree, so a scan
# enable or scan input timed against the tree's mean arrival could never reach it in time. It is
# bypassed in shift, so it is left as a plain flop, off the chains.
set clock_makers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    set gate [get_full_name [get_property $source instance]]
    foreach cell [get_fanin -to [get_pins $gate/CLK] -flat -only_cells] {
      if {[string match DFF* [get_property $cell ref_name]]} {
        lappend clock_makers [get_full_name $cell]
      }
    }
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    continue
  }
  if {[$inst getName] in $clock_makers} {
    utl::info FLW 6 "[$inst getName] makes a clock and stays off the scan chains"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 2 "swapped $swapped flops for scan flops"

# CLOCK GATE TEST ENABLES
# Inferred clock gates come with SE tied low. They get scan_en, so that gated registers shift.
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || [$net getName] eq [$scan_enable getName]} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $test_pin disconnect
      $test_pin connect $scan_enable
      dict set tie_cells [[$driver getInst] getName] $net
    }
  }
}

# Ties whose nets now drive nothing are removed.
dict for {name net} $tie_cells {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 3 "[dict size $tie_cells] clock gate tie cells moved to scan_en"
