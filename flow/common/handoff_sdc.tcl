# ROUTED LEVEL
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS
# Read as sign-off reads them, after the parasitics and with the tree built, so that the helper
# measures the routed tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set references {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  dict set references $clock $pin
}

# STAND-ALONE COPY
# Each budget names its reference register in place of the arrival helper, which an integrator
# does not have.
set file [open $::env(HANDOFF_SDC)]
set lines [split [string trimright [read $file] \n] \n]
close $file

set clocks {}
set text {}
foreach line $lines {
  if {[regexp {^(\s*)source\s} $line -> indent]} {
    lappend text "${indent}# The tree is built, so every clock is propagated."
    lappend text "${indent}set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\S+)\]\s*$} $line -> indent variable clock]} {
    if {![dict exists $references $clock]} {
      error "no reference register was chosen for $clock"
    }
    dict set clocks $variable $clock
    set mean [format %.1f [mean_clock_arrival $clock]]
    lappend text "${indent}# $clock budgets count from the register nearest its mean arrival ($mean ps at $::env(HANDOFF_CORNER))."
    continue
  }
  dict for {variable clock} $clocks {
    set pin [dict get $references $clock]
    set words "-clock $clock -reference_pin \[get_pins {$pin}\]"
    set line [string map [list "{*}\$$variable" $words] $line]
  }
  lappend text $line
}
set text [join $text \n]

foreach pattern {at_mean_arrival mean_clock_arrival {\{\*\}} {(^|[^\w.\]])/(opt|var|work|home|root|tmp|usr)/}} {
  if {[regexp -line -- $pattern $text found]} {
    error "the stand-alone constraints still hold '$found'"
  }
}

set file [open $::env(HANDOFF_OUT) w]
puts $file $text
close $file
