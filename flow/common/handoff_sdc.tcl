package require json

# SIGN-OFF RECORD
# The sign-off chooses each reference register again in every mode and corner, on parasitics of
# its own extraction, so the copies take the registers from the constraints that it held there.
set signoff $::env(HANDOFF_SIGNOFF)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)

set file [open $signoff/report.json]
set inputs [dict get [json::json2dict [read $file]] inputs]
close $file
foreach path [list $::env(HANDOFF_DEF) $::env(HANDOFF_SDC)] {
  if {![dict exists $inputs $path]} {
    error "the sign-off in $signoff did not read $path"
  }
}
dict for {path digest} $inputs {
  if {![string match build/* $path] && $path ne $::env(HANDOFF_SDC)} continue
  if {![file exists $path] || [lindex [exec sha256sum $path] 0] ne $digest} {
    error "$path has changed since the sign-off in $signoff"
  }
}

set references {}
foreach corner $corners {
  set file [open $signoff/timing/$mode/$corner/effective.sdc]
  foreach line [split [read $file] \n] {
    if {[string first -reference_pin $line] < 0} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      error "cannot read the reference of '$line' at $corner"
    }
    dict set references $corner $clock $pin 1
  }
  close $file
}

# ROUTED LEVEL
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}

# STAND-ALONE COPIES
# Each budget names its reference register in place of the arrival helper, which an integrator
# does not have.
set file [open $::env(HANDOFF_SDC)]
set lines [split [string trimright [read $file] \n] \n]
close $file

foreach corner $corners {
  set clocks {}
  set text {}
  foreach line $lines {
    if {[regexp {^(\s*)source\s} $line -> indent]} {
      lappend text "${indent}# The tree is built, so every clock is propagated."
      lappend text "${indent}set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\S+)\]\s*$} $line -> indent variable clock]} {
      if {![dict exists $references $corner $clock]} {
        error "the sign-off chose no reference register for $clock at $corner"
      }
      set pins [dict keys [dict get $references $corner $clock]]
      if {[llength $pins] != 1} {
        error "the sign-off referenced $clock to [llength $pins] registers at $corner: $pins"
      }
      set pin [lindex $pins 0]
      if {![dict exists $registers $pin]} {
        error "$pin, the reference of $clock at $corner, is no register clock pin of this layout"
      }
      dict set clocks $variable [list $clock $pin]
      lappend text "${indent}# $clock budgets count from the register that the sign-off found nearest its mean arrival at $corner."
      continue
    }
    dict for {variable reference} $clocks {
      lassign $reference clock pin
      set words "-clock $clock -reference_pin \[get_pins {$pin}\]"
      set line [string map [list "{*}\$$variable" $words] $line]
    }
    lappend text $line
  }
  set text [join $text \n]

  foreach pattern {at_mean_arrival mean_clock_arrival {\{\*\}} {(^|[^\w.\]])/(opt|var|work|home|root|tmp|usr)/}} {
    if {[regexp -line -- $pattern $text found]} {
      error "the stand-alone constraints at $corner still hold '$found'"
    }
  }

  set file [open $::env(HANDOFF_OUT)_$corner.sdc.part w]
  puts $file $text
  close $file
}

# READ BACK
# One copy is read in this session, which has no helper. The others differ from it only in
# their registers, and a second reading would replace delays that have a reference pin, which
# the timer does not survive.
read_sdc $::env(HANDOFF_OUT)_[lindex $corners 0].sdc.part

foreach corner $corners {
  file rename -force $::env(HANDOFF_OUT)_$corner.sdc.part $::env(HANDOFF_OUT)_$corner.sdc
}
