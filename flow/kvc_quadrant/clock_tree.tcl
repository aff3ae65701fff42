source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]

# CLOCK MUXES
# Each clock port enters through a test mux, which repair would otherwise size down and drag
# towards its loads. It stands at its port, at full drive, and is dont_touch.
foreach port_name {ck_core ck_link} {
  set port [$block findBTerm $port_name]
  lassign [pin_location_of_bterm $port] port_x port_y
  foreach load [[$port getNet] getITerms] {
    set mux [$load getInst]
    if {![string match AO22* [[$mux getMaster] getName]]} {
      utl::error FLW 37 "$port_name enters [$mux getName], not a clock mux"
    }
    $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
    $mux setLocation [ord::microns_to_dbu [expr {$port_x - 0.5}]] [ord::microns_to_dbu 1.08]
    $mux setPlacementStatus PLACED
    $mux setDoNotTouch 1
    set ::clock_mux_net($port_name) [[[$mux findITerm Y] getNet] getName]
  }
}

set vaults [instances_of kvc_vault]
set vault_pins [lsort -command compare_pin_x [lmap vault $vaults { $vault findITerm ck_core }]]
set root_net [[lindex $vault_pins 0] getNet]
set root_driver [driver_of $root_net]
lassign [pin_location $root_driver] root_x root_y
set ::clock_root_net [$root_net getName]

# VAULT CLOCK H-TREE
# ck_core reaches the four vault ck_core pins through a trunk from the clock mux at the south
# centre to the strip below the vaults and an H of equal arms. The pins sit at the same place in
# every copy (mirrored for vaults 2 and 3), so the arms come out equal. Its cells and nets are
# dont_touch. The trunk's input stays open while the tree is built, so that the builder neither
# buffers the H again nor balances the top's registers against the vaults' own trees.
set pin_x [lmap pin $vault_pins { lindex [pin_location $pin] 0 }]
set pin_y [lindex [pin_location [lindex $vault_pins 0]] 1]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set arm_y [expr {$pin_y - 6.0}]

set trunk_net [new_buffer clock_trunk BUFx12f_ASAP7_75t_L $root_x [expr {$root_y + 1.0}] ""]
set centre_net [new_buffer clock_centre BUFx12f_ASAP7_75t_L $centre_x $arm_y $trunk_net]
set arm_nets [list \
  [new_buffer clock_arm_west BUFx12f_ASAP7_75t_L $west_x $arm_y $centre_net] \
  [new_buffer clock_arm_east BUFx12f_ASAP7_75t_L $east_x $arm_y $centre_net]]
set h_nets [concat $trunk_net $centre_net $arm_nets]

foreach pin $vault_pins x $pin_x index {0 1 2 3} {
  set arm_net [lindex $arm_nets [expr {$index / 2}]]
  set vault_name [[$pin getInst] getName]
  set leaf_net [new_buffer clock_${vault_name} BUFx6f_ASAP7_75t_L $x [expr {$pin_y - 2.0}] $arm_net]
  $pin disconnect
  $pin connect $leaf_net
  lappend h_nets $leaf_net
}

foreach net $h_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}
utl::info FLW 30 "vault clock H: trunk at x [format %.2f $centre_x], arms at y [format %.2f $arm_y], [llength $h_nets] nets"

# CK_CFG DIVIDER
# ck_cfg is made at the root, so that a delay ahead of the divider and its own tree can bring it
# to the registers' mean arrival. The divider register is found from the ck_cfg clock's source,
# back through the clock gate and the bypass mux. Its register group and the bypass input come
# off the root here and go onto a tap of their own after the tree is built.
set cfg_gate [[$block findITerm [get_full_name [get_property [get_clocks ck_cfg] sources]]] getInst]
set bypass [[driver_of [[$cfg_gate findITerm CLK] getNet]] getInst]

# The scan flops have only QN, so an inverter may stand between the register and the mux.
set divider ""
set divider_input ""
foreach input [$bypass getITerms] {
  if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
  set source [driver_of [$input getNet]]
  for {set depth 0} {$source ne "NULL" && $depth < 3} {incr depth} {
    set cell [$source getInst]
    if {[[$cell getMaster] isSequential]} {
      set divider $cell
      set divider_input $input
      break
    }
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} break
    set source [driver_of [[$cell findITerm A] getNet]]
  }
}
if {$divider eq ""} {
  utl::error FLW 31 "no divider register found behind [$cfg_gate getName]"
}

# Names keep the netlist's escapes, as in u_clock_reset.divider\[1\].
regexp {^(.*\\\[)\d+\\\]} [$divider getName] -> divider_stem
set ::clock_divider_pins {}
foreach inst [$block getInsts] {
  if {[string first $divider_stem [$inst getName]] == 0} {
    lappend ::clock_divider_pins [[$inst findITerm CLK] getName]
    [$inst findITerm CLK] disconnect
  }
}
foreach input [$bypass getITerms] {
  if {[$input getNet] ne "NULL" && [[$input getNet] getName] eq [$root_net getName]} {
    lappend ::clock_divider_pins [$input getName]
    $input disconnect
  }
}
# The gate and the mux stay single, so that ck_cfg keeps one root.
$bypass setDoNotTouch 1
$cfg_gate setDoNotTouch 1
set ::clock_divider [$divider getName]
set ::clock_divider_input [$divider_input getName]
utl::info FLW 32 "ck_cfg divider [$divider getName]: [llength $::clock_divider_pins] pins off the root"

# TSV PORTS
# Between each vault's tsv_* pins and the tsvN_* ports there is only a port buffer in the strip
# above the vault. The vault's timing view times these pins against ck_core, where inside the
# vault they are ck_dram paths, so repair would pad and speed them against a clock that they do
# not run on. Their nets and buffers are kept as placed, and flat timing judges the paths.
set tsv_nets 0
foreach vault $vaults {
  foreach pin [$vault getITerms] {
    if {![string match tsv_* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {$buffer eq $vault} continue
      $buffer setDoNotTouch 1
      foreach other [$buffer getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] in {SIGNAL CLOCK}} {
          [$other getNet] setDoNotTouch 1
        }
      }
    }
    $net setDoNotTouch 1
    incr tsv_nets
  }
}
utl::info FLW 38 "$tsv_nets vault TSV pins kept with their port buffers"

# SCAN ENABLE
source [file join [file dirname [info script]] scan_enable.tcl]
global_connect
