# PIN PLACEMENT
# The top connects to the vault's request, response and register buses and its clock, reset and
# test pins from the south, so they are kept on the south edge at the east end, which is the end
# nearest the die centre for vaults 0 and 1 (R0) and, mirrored, for vaults 2 and 3 (MY).
# The TSV pins take the north edge, where the array sits.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set south_start [expr {0.45 * $width}]
set south_end [expr {$width - 2.0}]

# SOUTH, CORE SIDE
set_io_pin_constraint -pin_names [port_names {ck_core rst_core_n test_mode scan_en}] \
  -region bottom:[expr {0.70 * $width}]-[expr {0.80 * $width}]
set_io_pin_constraint -pin_names [port_names {req_*}] -region bottom:$south_start-$south_end
set_io_pin_constraint -pin_names [port_names {rsp_*}] -region bottom:$south_start-$south_end
set_io_pin_constraint -pin_names [port_names {reg_* scan_in* scan_out*}] \
  -region bottom:$south_start-$south_end

# NORTH, TSV SIDE
set_io_pin_constraint -pin_names [port_names {tsv_*}] -region top:2-[expr {$width - 2.0}]
