# Timing view checks

# Read the setup and hold values of a written view, keyed by pin, check type and data edge
proc model_checks {file} {
  set handle [open $file]
  set checks [dict create]
  set pin ""
  set type ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      if {$type ni {setup_rising hold_rising}} {
        error "unexpected check $type at $pin in $file"
      }
      gets $handle line
      if {![regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
        error "no scalar value for the $edge $type check at $pin in $file"
      }
      dict set checks [list $pin $type $edge] $value
    }
  }
  close $handle
  if {[dict size $checks] == 0} {
    error "no setup or hold check in $file"
  }
  return $checks
}

# Time each check of the view from its pin, with input delay 0 and no uncertainty
# The hold value is the negated hold slack, and the setup value the period less the setup slack. With limit
# above 0, only the checks of the first limit pins are timed.
proc timed_checks {checks period limit} {
  set timed [dict create]
  set pins {}
  dict for {key value} $checks {
    lassign $key pin type edge
    if {$pin ni $pins} {
      if {$limit > 0 && [llength $pins] == $limit} {
        continue
      }
      lappend pins $pin
    }
    set from [expr {$edge eq "rise" ? "-rise_from" : "-fall_from"}]
    set delay [expr {$type eq "hold_rising" ? "min" : "max"}]
    set paths [find_timing_paths $from [get_ports $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "no $delay path from a $edge at $pin, which the view checks"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$type eq "hold_rising"} {
      dict set timed $key [expr {-$slack}]
    } else {
      dict set timed $key [expr {$period - $slack}]
    }
  }
  return $timed
}

# Stop unless the timed checks match the model's within 1 ps
proc compare_checks {checks timed} {
  set misses {}
  dict for {key value} $timed {
    set model [dict get $checks $key]
    if {abs($value - $model) > 1.0} {
      lappend misses [format "%s: model %.2f, timed %.2f" $key $model $value]
    }
  }
  if {[llength $misses]} {
    error "[llength $misses] of [dict size $timed] checks timed without derating differ from the model, such as [lrange $misses 0 2]"
  }
  puts "views: [dict size $timed] checks timed without derating match the model within 1 ps"
}

# Write new check values over the view's
proc write_checks {file values} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin ""
  set type ""
  set written 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      set key [list $pin $type $edge]
      if {![dict exists $values $key]} {
        error "no new value for the $edge $type check at $pin"
      }
      incr index
      set next [lindex $lines $index]
      regsub {values\("[-0-9.eE]+"\)} $next [format {values("%.5f")} [dict get $values $key]] next
      lset lines $index $next
      incr written
    }
  }
  if {$written != [dict size $values]} {
    error "wrote $written check values of [dict size $values] into $file"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
}

# Largest change between two sets of check values, in ps
proc widest_change {before after} {
  set widest 0.0
  dict for {key value} $after {
    set widest [expr {max($widest, abs($value - [dict get $before $key]))}]
  }
  return $widest
}
