# SCAN ENABLE TREE
# Placement repair builds scan_en as one deep tree over all scan flops and clock gates, and the
# vault pins hang at its far ends. Each vault expects scan_en at its pin within 200 ps of the top
# pin, so the four pins get an H of their own straight from the port, like the clock's. The
# ck_cfg divider registers are clocked well ahead of the other registers and get a tap of their
# own at the root of that H. The rest of the tree stays as repair made it.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
lassign [pin_location_of_bterm $port] port_x port_y

set vault_pins [lsort -command compare_pin_x [lmap vault [instances_of kvc_vault] { $vault findITerm scan_en }]]
set pin_x [lmap pin $vault_pins { lindex [pin_location $pin] 0 }]
set pin_y [lindex [pin_location [lindex $vault_pins 0]] 1]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
set arm_y [expr {$pin_y - 8.0}]
set scan_nets {}

# The path has about 140 ps from the port to the vault pins, after the derates of both clocks,
# so the H is built from SLVT buffers, with a repeater half way on each arm, since a single stage
# over 90 um of wire was the slowest part.
set trunk_net [new_buffer scan_enable_trunk BUFx12f_ASAP7_75t_SL $port_x 1.08 $port_net]
set centre_net [new_buffer scan_enable_centre BUFx16f_ASAP7_75t_SL $port_x $arm_y $trunk_net]
set arm_nets {}
foreach side {west east} arm_x [list $west_x $east_x] {
  set half_net [new_buffer scan_enable_${side}_half BUFx12f_ASAP7_75t_SL \
    [expr {($port_x + $arm_x) / 2}] $arm_y $centre_net]
  lappend arm_nets [new_buffer scan_enable_$side BUFx12f_ASAP7_75t_SL $arm_x $arm_y $half_net]
  lappend scan_nets $half_net
}
foreach pin $vault_pins index {0 1 2 3} {
  $pin disconnect
  $pin connect [lindex $arm_nets [expr {$index / 2}]]
}
lappend scan_nets $trunk_net $centre_net {*}$arm_nets

# DIVIDER TAP
# It hangs on the trunk rather than the port, whose wire to the divider slowed the port's driver.
set divider [$block findInst $::clock_divider]
lassign [$divider getLocation] x y
set tap_net [new_buffer scan_enable_divider BUFx4f_ASAP7_75t_L [ord::dbu_to_microns $x] \
  [ord::dbu_to_microns $y] $trunk_net]
foreach name $::clock_divider_pins {
  set inst [[$block findITerm $name] getInst]
  set enable [$inst findITerm SE]
  if {$enable ne "NULL"} {
    $enable disconnect
    $enable connect $tap_net
  }
}
lappend scan_nets $tap_net $port_net

# VAULT SCAN OUTPUTS
# The vaults' chains end at ports by the die centre, up to 230 um from their pins, where
# placement repair left chains of small buffers. Each gets repeaters along its way instead: down
# to the strip below the vaults, across to the port's column, and down to the port.
proc drop_if_empty {net} {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

foreach vault [instances_of kvc_vault] {
  foreach pin [$vault getITerms] {
    if {![string match scan_out* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue

    # The buffers and inverter pairs between the pin and its port
    set net [$pin getNet]
    set port ""
    set chain {}
    while {1} {
      if {[llength [$net getBTerms]]} {
        set port [lindex [$net getBTerms] 0]
        break
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set cell [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
      lappend chain $cell
      set net [[$cell findITerm Y] getNet]
    }
    set inverters [llength [lsearch -all -regexp [lmap cell $chain { [$cell getMaster] getName }] {^INV}]]
    if {$port eq "" || $inverters % 2} continue

    set nets [list [$pin getNet]]
    $port disconnect
    $pin disconnect
    foreach cell $chain {
      lappend nets [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
    }
    foreach net $nets {
      drop_if_empty $net
    }

    lassign [pin_location $pin] start_x start_y
    lassign [pin_location_of_bterm $port] end_x end_y
    set strip_y [expr {$start_y - 4}]
    set points [list $start_x $strip_y [expr {($start_x + $end_x) / 2}] $strip_y $end_x $strip_y \
      $end_x [expr {$start_y / 2}]]
    set name [regsub -all {[][]} [$port getName] _]
    set net [odb::dbNet_create $block ${name}line]
    $pin connect $net
    set index 0
    foreach {x y} $points {
      set net [new_buffer ${name}repeater[incr index] BUFx6f_ASAP7_75t_SL $x $y $net]
      lappend scan_nets $net
    }
    set last [[driver_of $net] getInst]
    $last setDoNotTouch 0
    [$last findITerm Y] disconnect
    odb::dbNet_destroy $net
    set output_net [odb::dbNet_create $block [$port getName]]
    $port connect $output_net
    [$last findITerm Y] connect $output_net
    $last setDoNotTouch 1
    set scan_nets [lreplace $scan_nets end end $output_net]
  }
}

foreach net $scan_nets {
  $net setDoNotTouch 1
}
utl::info FLW 39 "scan_en: H to the vault pins at y [format %.2f $arm_y], tap for the ck_cfg divider, vault scan outputs rebuffered"
