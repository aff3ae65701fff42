# TIMING VIEW OF A PARTITION
# One corner a session, since a session with several gives every view the slow clock-to-output.
# The constraints come without set_driving_cell, which would count the clock port's driver into
# every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_OUT)

# FORWARDED CLOCKS
# A clock that leaves through an output port gets no arc in the model, so the level above would
# give its generated clock on that port no latency. With the divided clocks taken away, the
# divider register is an ordinary ck_core register and the forwarded clock's path a data path
# from it. That model's arcs into the forwarded clock ports are copied into the view.
set forwarded_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[get_property $clock is_generated] && [llength $sources] == 1
      && [get_property [lindex $sources 0] is_port]} {
    lappend forwarded_ports [get_full_name [lindex $sources 0]]
  }
}
# A generated clock goes before its master.
foreach clock [lreverse [all_clocks]] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set clock_model $::env(VIEW_OUT).forwarded
write_timing_model -library_name forwarded $clock_model

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# The lines of a group that opens at index first, up to its closing brace.
proc group_end {lines first} {
  set depth 0
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      return $index
    }
  }
  error "group at line $first has no end"
}

set view [read_lines $::env(VIEW_OUT)]
set model [read_lines $clock_model]
set templates {}
foreach port $forwarded_ports {
  set pin_first [lsearch -exact $model "    pin(\"$port\") \{"]
  set pin_last [group_end $model $pin_first]
  set arcs {}
  for {set index [expr {$pin_first + 1}]} {$index < $pin_last} {incr index} {
    if {[string trim [lindex $model $index]] eq "timing() \{"} {
      set last [group_end $model $index]
      lappend arcs {*}[lrange $model $index $last]
      set index $last
    }
  }
  if {![llength $arcs]} {
    utl::warn FLW 31 "no arc from a clock input reaches $port"
    continue
  }

  # Template names are the model's own, so they are renamed apart from the view's.
  lappend templates {*}[regexp -all -inline {template_[0-9]+} [join $arcs \n]]
  set arcs [lmap line $arcs {string map {template_ forwarded_} $line}]

  set view_pin [lsearch -exact $view "    pin(\"$port\") \{"]
  set view_pin_last [group_end $view $view_pin]
  set view [linsert $view $view_pin_last {*}$arcs]
  utl::info FLW 32 "$port: [llength [lsearch -all $arcs {*timing()*}]] arcs from the clock inputs"
}

set template_lines {}
foreach name [lsort -unique $templates] {
  set first [lsearch -exact $model "  lu_table_template($name) \{"]
  set block [lrange $model $first [group_end $model $first]]
  lappend template_lines {*}[lmap line $block {string map {template_ forwarded_} $line}]
}
set first_template [lsearch -glob $view "  lu_table_template(*"]
set view [linsert $view $first_template {*}$template_lines]

set file [open $::env(VIEW_OUT) w]
puts -nonewline $file [join $view \n]
close $file
file delete $clock_model
