read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_def $env(DEF_FILE)

# The parasitics come before the constraints, since the port budgets find
# their reference register from the clock arrivals.
read_spef $env(SPEF_FILE)
set clock_tree_built 1
read_sdc $env(SDC_FILE)

# CLOCK ARRIVAL
# Each port budget counts from the clock arrival at the register nearest the
# mean leaf arrival, which the project constraints name as a reference pin.
# A helper of the sign-off tool finds that pin, so the hand-off constraints
# carry its arrival at this corner in the delays instead, as the timer
# applies a reference pin's arrival: the late arrival to every -max
# delay and the early one to every -min delay, added to input delays and
# taken off output delays, where it moves the capture edge.
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "mean arrival: %s %.1f ps" $name [mean_clock_arrival $name]]
}

set written $env(OUTPUT).written
write_sdc -digits 4 $written
set in [open $written]
set text [read $in]
close $in
file delete $written

# PORT BUDGETS
set lines {}
set budgets 0
set references {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay } $line] && [string match {*-reference_pin*} $line]} {
    if {![regexp {^(set_\w+_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)$} $line -> command delay clock rest]
        || ![regexp { ?-reference_pin \[get_pins \{([^\}]*)\}\]} $rest match pin]
        || ![regexp {^-(min|max) } $rest -> side]} {
      error "port delay not understood: $line"
    }
    set rest [string map [list $match {}] $rest]
    if {![dict exists $references $pin]} {
      set early [get_property [get_pins $pin] arrival_min_rise]
      set late [get_property [get_pins $pin] arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at reference pin $pin"
      }
      dict set references $pin [list $early $late]
      puts [format "reference pin: %s %s early %.1f late %.1f ps" $clock $pin $early $late]
    }
    lassign [dict get $references $pin] early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.4f -clock \[get_clocks \{%s\}\] %s" $command $delay $clock $rest]
    incr budgets
  }
  lappend lines $line
}
if {$budgets == 0} {
  error "no port budget with a reference pin in the written constraints"
}
if {[string match {*-reference_pin*} [join $lines \n]]} {
  error "a reference pin is left in the written constraints"
}
puts "port delays rewritten: $budgets"

# EXCEPTION REASONS
# The writer drops comments, so the comment above every exception of the
# project constraints is put at the head of the file.
proc sourced_files {file} {
  set files [list $file]
  set in [open $file]
  set text [read $in]
  close $in
  foreach {-> name} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
    lappend files {*}[sourced_files [file join [file dirname $file] $name]]
  }
  return $files
}

set exception_pattern {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_clock_groups|set_disable_timing)\M}
set reasons {}
foreach file [sourced_files $env(SDC_FILE)] {
  set in [open $file]
  set comment {}
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*#\s?(.*)$} $line -> words]} {
      if {[string toupper $words] ne $words} {
        lappend comment $words
      } else {
        set comment {}
      }
    } elseif {[string trim $line] eq ""} {
      set comment {}
    } elseif {[regexp $exception_pattern $line -> command] && [llength $comment] > 0} {
      lappend reasons [list [file tail $file] $comment]
      set comment {}
    }
  }
  close $in
}
if {[llength $reasons] == 0} {
  error "no exception with a written reason in $env(SDC_FILE)"
}

set header [list "# $env(LEVEL) [file rootname [file tail $env(SDC_FILE)]] at [dict get {slow SS typical TT fast FF} $env(CORNER)]" \
  "# Port delays include the clock arrival at this corner of the register nearest the mean leaf arrival." "#" "# EXCEPTIONS"]
foreach reason $reasons {
  lassign $reason file comment
  lappend header "#" "# ($file)"
  foreach words $comment {
    lappend header "# $words"
  }
}

set out [open $env(OUTPUT) w]
puts $out [join $header \n]
puts $out ""
puts -nonewline $out [join $lines \n]
close $out
