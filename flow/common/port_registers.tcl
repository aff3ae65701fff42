# PORT REGISTERS
# A register that a port alone feeds, or that feeds a port alone, is moved next to the pin, and
# the buffers between them are taken out. The partition keeps only 200 ps of a bus port's period,
# which the placer had spent on wires of up to 60 um.
set block [ord::get_db_block]

proc repeater_output {inst} {
  if {![regexp {^BUFx} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return ""
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# The loads of a net, looked for through buffers, with the buffers on the way. A net further on
# that also reaches a port counts as one more load.
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    foreach term [$next getITerms] {
      if {![$term isInputSignal]} continue
      set output [repeater_output [$term getInst]]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend buffers [$term getInst]
        lappend queue [$output getNet]
      } else {
        lappend loads $term
      }
    }
    if {$next ne $net && [llength [$next getBTerms]]} { lappend loads "" }
  }
  return [list $loads $buffers]
}

proc pin_place {bterm inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  return [list $x $y]
}

# Clock ports are looked up before the first edit, since each lookup after one times the design
# again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set moved 0
set removed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  if {[string match scan* [$bterm getName]]} continue

  if {[$bterm getIoType] eq "INPUT"} {
    lassign [loads_through_buffers $net] loads buffers
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || $load eq ""} continue
    if {![is_register [$load getInst]] || [[$load getMTerm] getName] ne "D"} continue
    set register [$load getInst]
    if {[llength $buffers]} {
      $load disconnect
      foreach buffer $buffers {
        set output_net [[repeater_output $buffer] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        incr removed
      }
      $load connect $net
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    set buffers {}
    while {$driver ne "NULL" && [repeater_output [$driver getInst]] ne ""} {
      set buffer [$driver getInst]
      set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      if {[llength [[$input getNet] getITerms]] != 2 || [llength [[$input getNet] getBTerms]]} break
      lappend buffers $buffer
      set driver [[$input getNet] getFirstOutput]
    }
    # A register with only an inverted output drives the port through one inverter, which moves
    # with it, where the inverter is the register's only load apart from the next flop of its scan
    # chain.
    set inverter ""
    if {$driver ne "NULL" && [string match INVx* [[[$driver getInst] getMaster] getName]]} {
      set inverter [$driver getInst]
      set inverter_input [lindex [lmap term [$inverter getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      set inverter_net [$inverter_input getNet]
      if {$inverter_net eq "NULL" || [llength [$inverter_net getBTerms]]} continue
      set functional [lmap term [$inverter_net getITerms] {expr {[[$term getMTerm] getName] eq "SI" ? [continue] : $term}}]
      if {[llength $functional] != 2} continue
      set register_output [$inverter_net getFirstOutput]
      if {$register_output eq "NULL" || ![is_register [$register_output getInst]]} continue
    } elseif {$driver eq "NULL" || ![is_register [$driver getInst]]} {
      continue
    }
    set register_net [$driver getNet]
    if {$register_net ne $net && [llength [$register_net getITerms]] != 2} continue
    if {$inverter eq ""} {
      set register [$driver getInst]
    } else {
      set register [$register_output getInst]
    }
    if {[llength $buffers]} {
      $driver disconnect
      foreach buffer $buffers {
        set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set input_net [$input getNet]
        odb::dbInst_destroy $buffer
        if {$input_net ne $net} { odb::dbNet_destroy $input_net }
        incr removed
      }
      $driver connect $net
    }
    if {$inverter ne ""} {
      $inverter setLocation {*}[pin_place $bterm $inverter]
    }
  } else {
    continue
  }
  $register setLocation {*}[pin_place $bterm $register]
  incr moved
}
utl::info FLW 40 "$moved port registers moved to their pins, $removed buffers taken out"
