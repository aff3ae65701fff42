# CLOCK-PATH SLEW LIMIT
# The timer gives no way to read back a clock-path limit, so it is kept as the constraints set it.
set slew_limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {"-clock_path" in $args} {
    lappend slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_max_transition {*}$args
}

source [file dirname [info script]]/load.tcl
set label "$::env(DESIGN) $::env(MODE) $::env(CORNER)"
set report [open $::env(REPORT) w]
set failures 0

proc note {line} {
  global report
  puts $line
  puts $report $line
}

proc judge {figure value limit where} {
  global label failures
  set verdict pass
  if {$value > $limit} {
    set verdict FAIL
    incr failures
  }
  note [format "%s %s %-28s %7.1f ps (limit %g ps) %s" $verdict $label $figure $value $limit $where]
}

# CLOCK TREE PINS
# The timer gives a clock only to pins of the clock network. A divider's output, its bypass mux
# and the gate that starts the divided clock carry none, so they are found from the gate back.
set tree {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]]} {
    dict set tree [get_full_name $pin] $pin
  }
}
set ports {}
foreach port [get_ports *] {
  if {[llength [get_property $port clocks]]} { dict set ports [get_full_name $port] $port }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    foreach input [get_pins -of_objects [get_property $source instance] -filter "direction == input"] {
      if {![get_property [get_property $input liberty_port] is_clock]} continue
      foreach pin [get_fanin -to $input -flat -trace_arcs enabled] { dict set tree [get_full_name $pin] $pin }
    }
  }
}
if {![dict size $tree]} { error "no clock reaches any pin" }
set tree [dict merge $ports $tree]

# SLEW
# The constraints' clock-path limit binds where they set one, else the library's own.
proc library_limit {file} {
  global library_limits
  if {![dict exists $library_limits $file]} {
    set channel [open $file rb]
    if {[string match *.gz $file]} { zlib push gunzip $channel }
    set head [read $channel 20000]
    close $channel
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $head -> unit] ||
        ![regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> limit]} {
      error "$file gives no time unit or default_max_transition"
    }
    dict set library_limits $file [expr {$unit eq "ns" ? 1000.0 * $limit : $limit}]
  }
  dict get $library_limits $file
}
set library_limits {}
set cell_library [get_property [get_property [get_lib_cells */BUFx4_ASAP7_75t_R] library] filename]

set worst {}
set over {}
foreach {name pin} $tree {
  set slew [get_property $pin slew_max]
  if {[llength $slew_limits]} {
    set limit [tcl::mathfunc::min {*}$slew_limits]
    set source "the constraints' clock-path limit"
  } elseif {[dict exists $ports $name]} {
    set limit [library_limit $cell_library]
    set source "the library's max_transition"
  } else {
    set limit [library_limit [get_property [get_property [get_property [get_property $pin instance] liberty_cell] library] filename]]
    set source "the library's max_transition"
  }
  if {$slew > $limit} { lappend over [list $slew $name $limit] }
  if {![llength $worst] || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
    set worst [list $slew $limit $name $source]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $entry slew name limit
  note [format "FAIL %s slew %7.1f ps at %s (limit %g ps)" $label $slew $name $limit]
}
incr failures [llength $over]
lassign $worst slew limit name source
note [format "%s %s clock slew %.1f ps at %s, worst of %d tree pins against %s (%g ps), %d over" \
  [expr {$slew > $limit ? "FAIL" : "pass"}] $label $slew $name [dict size $tree] $source $limit [llength $over]]

# Insertion delay and skew are judged in functional operation only.
if {$::env(MODE) ne "func"} {
  close $report
  exit [expr {$failures > 0}]
}

# LATENCY AT THE SINKS
# Each sink's latency is midway between its early and late arrival. Every clock of the design
# rises at time 0, so the arrival of the rising edge is its latency from the clock's pin.
# Clock gates and dividers are no sinks, and latches only pass the scan chains on.
proc drives_clock {instance} {
  global tree
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[dict exists $tree [get_full_name $output]]} { return 1 }
  }
  return 0
}

# A divider's own registers share its clock net, ahead of the tree, and are no sinks either.
set divider_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  if {[drives_clock $instance] && ![get_property $instance is_clock_gate]} {
    dict set divider_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}

set latency {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[drives_clock [get_property $pin instance]]} continue
  if {[dict exists $divider_nets [get_full_name [get_nets -of_objects $pin]]]} continue
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set latency $clock [get_full_name $pin] [expr {($early + $late) / 2}]
  }
}
if {![dict size $latency]} { error "no register reaches a clock" }

proc part_of {pin} {
  expr {[regexp {^(u_vault\d+)/} $pin -> vault] ? $vault : $::env(DESIGN)}
}

proc domain_of {clock} {
  regsub {\d+$} $clock {}
}

proc spread {times} {
  set pins [lsort -real -stride 2 -index 1 $times]
  list [expr {[lindex $pins end] - [lindex $pins 1]}] [lindex $pins 0] [lindex $pins end-1]
}

# INSERTION DELAY
# Judged from the top's clock pin, so only on the whole quadrant, where each vault's ck_dram is
# judged on its own as well. A domain that is expected in a part and reaches no register there
# fails, so that no line goes missing.
set limits [dict create ck_core $::env(CORE_LATENCY_PS) ck_dram $::env(DIVIDED_LATENCY_PS) ck_cfg $::env(DIVIDED_LATENCY_PS)]
set expected [dict create $::env(DESIGN) [expr {$flat ? {ck_cfg ck_core ck_link} : {ck_core ck_dram}}]]
foreach vault $vaults { dict set expected $vault {ck_core ck_dram} }
set by_domain {}
set by_part {}
dict for {clock pins} $latency {
  dict for {pin time} $pins {
    dict lappend by_domain [domain_of $clock] $pin $time
    dict lappend by_part [list [part_of $pin] [domain_of $clock]] $pin $time
  }
}

proc insertion {figure domain group key} {
  global label failures flat limits
  if {![dict exists $group $key]} {
    note "FAIL $label $figure: no register receives $domain"
    incr failures
    return
  }
  set pins [lsort -real -stride 2 -index 1 [dict get $group $key]]
  set where "at [lindex $pins end-1], least [format %.1f [lindex $pins 1]] ps, [expr {[llength $pins] / 2}] sinks"
  if {$flat && [dict exists $limits $domain]} {
    judge $figure [lindex $pins end] [dict get $limits $domain] $where
  } else {
    note [format "note %s %-28s %7.1f ps %s" $label $figure [lindex $pins end] $where]
  }
}

foreach domain [lsort -unique [concat {*}[dict values $expected] [dict keys $by_domain]]] {
  insertion "insertion $domain" $domain $by_domain $domain
}
foreach vault $vaults {
  insertion "insertion $vault ck_dram" ck_dram $by_part [list $vault ck_dram]
}

# SKEW WITHIN A DOMAIN
dict for {part domains} $expected {
  foreach domain $domains {
    if {[dict exists $by_part [list $part $domain]]} continue
    note "FAIL $label skew $part $domain: no register receives $domain"
    incr failures
  }
}
dict for {key times} $by_part {
  lassign [spread $times] skew early late
  judge "skew [join $key { }]" $skew $::env(DOMAIN_SKEW_PS) "from $early to $late"
}

# SKEW ACROSS THE HIERARCHY
# Every domain with registers at both levels.
if {$flat} {
  dict for {domain times} $by_domain {
    set parts [lsort -unique [lmap key [dict keys $by_part [list * $domain]] { lindex $key 0 }]]
    if {$::env(DESIGN) ni $parts || [llength $parts] < 2} continue
    lassign [spread $times] skew early late
    judge "skew $domain across levels" $skew $::env(HIERARCHY_SKEW_PS) "from $early to $late"
  }
}

# SKEW AT CROSSING REGISTERS
# The registers of each vault that launch or capture a path between ck_core and ck_dram. Their
# spread bounds the skew of every crossing pair. Each vault's clock is named, so that a vault
# without crossing registers fails too.
set drams [expr {$flat ? [lmap vault $vaults { string map {u_vault ck_dram} $vault }] : {ck_dram}}]
foreach dram [lsort -unique [concat $drams [dict keys $latency ck_dram*]]] {
  set crossing {}
  foreach {from to} [list ck_core $dram $dram ck_core] {
    set ends {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint_clock_pin]]
      if {![dict exists $latency $to $pin]} continue
      dict set crossing $pin [dict get $latency $to $pin]
      lappend ends [get_property $path endpoint]
    }
    if {![llength $ends]} continue
    foreach start [get_fanin -to $ends -startpoints_only -flat] {
      set pin [get_full_name $start]
      if {[dict exists $latency $from $pin]} { dict set crossing $pin [dict get $latency $from $pin] }
    }
  }
  if {![dict size $crossing]} {
    note "FAIL $label no path crosses between ck_core and $dram"
    incr failures
    continue
  }
  lassign [spread $crossing] skew early late
  judge "skew ck_core-$dram crossing" $skew $::env(CROSSING_SKEW_PS) "from $early to $late, [dict size $crossing] registers"
}

close $report
exit [expr {$failures > 0}]
