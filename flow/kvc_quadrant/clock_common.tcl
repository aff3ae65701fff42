proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command by_name $found]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location_of_bterm {bterm} {
  set box [$bterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc compare_pin_x {a b} {
  set xa [lindex [pin_location $a] 0]
  set xb [lindex [pin_location $b] 0]
  expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}

# A buffer placed by hand, with its input on a given net (or open, for an empty name) and a new
# net on its output. It is dont_touch, so that repair and the tree builder keep it as placed and
# sized. Its net is made dont_touch by the caller, once its loads are joined. The net's name is
# not the buffer's, since SPEF files share one name map for both, and parasitics written for a
# net of an instance's name were read back for neither.
proc new_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
    $output_net setSigType [$input_net getSigType]
  }
  [$inst findITerm Y] connect $output_net
  $inst setDoNotTouch 1
  return $output_net
}
