set failures 0

# INPUTS
proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL: $name is not set"
      exit 1
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts "FAIL: $path can't be read"
      exit 1
    }
  }
}

# VERDICTS
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pending_keys {} {
  require_env PENDING
  require_files $::env(PENDING)
  set keys {}
  set stream [open $::env(PENDING)]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend keys [lindex [split $line] 0]
    }
  }
  close $stream
  return $keys
}

# A miss under a pending key is printed as open. A pending key whose figure meets its limit fails, so
# the list stays true.
proc judge {key met message} {
  set listed [expr {$key in [pending_keys]}]
  if {$met && $listed} {
    fail "$message, but $key is still pending"
  } elseif {$met} {
    puts "ok: $message"
  } elseif {$listed} {
    puts "OPEN: $message (pending as $key)"
  } else {
    fail $message
  }
}

proc finish {name} {
  global failures
  if {$failures > 0} {
    puts "$name: $failures failures"
    exit 1
  }
  puts "$name: passed"
  exit 0
}

# PARASITICS
# A driver without parasitics counts only where its net has a load. Tie cells have no input and their
# nets carry constants, and unloaded outputs (such as a full adder's unused CON) are not extracted.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    puts "FAIL: the parasitic annotation report has no count of unannotated drivers"
    exit 1
  }
  set missing 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+/[^/\s]+)\s*$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts "FAIL: unannotated driver $pin_name is not in the design"
      exit 1
    }
    if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] == 0} continue
    incr missing
    if {$missing <= 10} { puts "  no parasitics on [get_full_name $net], driven by $pin_name" }
  }
  if {$missing > 0} {
    puts "FAIL: $missing loaded nets have no parasitics"
    exit 1
  }
  puts "parasitics: $count drivers unannotated, all constant or unloaded"
}
