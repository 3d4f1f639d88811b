# Hand-off: one mode's constraints as a stand-alone SDC of the final layout
source flow/settings.tcl
source flow/common.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set work_dir [setting HANDOFF_WORK build/handoff-work]
set mode [setting HANDOFF_MODE func]
set mode_file constraints/$mode.sdc
set constraints_root [file normalize constraints]

read_libraries
read_db $result_dir/9_final.odb
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/${design_name}_$corner_tag($corner).spef
}
set ::clock_tree_built 1

# Walker
# Each command of the mode file runs here in order, so that a reference pin is picked with the
# clocks, cases and drivers of a timing run in place. What is written out is the command with
# every variable replaced by its text: a query stays a query, anything computed becomes names.
namespace eval standalone {
  variable lines {}
  variable text
  variable queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells
    all_inputs all_outputs all_clocks all_registers}
}

proc standalone::emit {line} {
  variable lines
  if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
    return
  }
  lappend lines $line
}

proc standalone::walk_file {file} {
  set previous [info script]
  info script $file
  set channel [open $file]
  set content [read $channel]
  close $channel
  walk [split $content \n]
  info script $previous
}

proc standalone::walk {lines} {
  set pending ""
  foreach line $lines {
    if {$pending eq ""} {
      set line [string trim $line]
      if {$line eq ""} {
        emit ""
        continue
      }
      if {[string index $line 0] eq "#"} {
        emit $line
        continue
      }
      set pending $line
    } else {
      append pending \n $line
    }
    if {[info complete $pending] && [string index $pending end] ne "\\"} {
      run $pending
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "unfinished command: $pending"
  }
}

proc standalone::run {command} {
  switch -- [lindex [regexp -inline {^\S+} $command] 0] {
    source { inline $command }
    set { assign $command }
    if { branch $command }
    default { constrain $command }
  }
}

# Project files are inlined. The sign-off helper is only sourced here, since the reference
# pins that it picks are written out as names.
proc standalone::inline {command} {
  regexp {^source\s+(.+)$} $command -> argument
  set path [file normalize [uplevel #0 [list subst $argument]]]
  if {[string first $::constraints_root/ $path] == 0} {
    walk_file $path
  } elseif {$path eq "/opt/signoff/sdc.tcl"} {
    uplevel #0 [list source $path]
  } else {
    error "sources $path, which is neither a project constraint file nor the sign-off helper"
  }
}

proc standalone::assign {command} {
  variable text
  if {![regexp {^set\s+(?:::)?(\w+)\s+(.+)$} $command -> name expression]} {
    error "cannot read the assignment: $command"
  }
  set value [uplevel #0 $command]
  if {![regexp {[\[\$]} $expression]} {
    set text($name) $expression
  } elseif {[regexp {^\[(get_ports|get_pins|get_clocks|get_cells|get_nets)\s[^\[\]]*\]$} $expression]} {
    set text($name) [substitute $expression]
  } else {
    set text($name) [render $value]
  }
}

proc standalone::branch {command} {
  set parts [lrange $command 1 end]
  while {[llength $parts] > 0} {
    if {[llength $parts] == 1} {
      walk [split [lindex $parts 0] \n]
      return
    }
    lassign $parts condition body
    if {[uplevel #0 [list expr $condition]]} {
      walk [split $body \n]
      return
    }
    set parts [lrange $parts 2 end]
    if {[lindex $parts 0] eq "elseif"} {
      set parts [lrange $parts 1 end]
    } elseif {[lindex $parts 0] eq "else"} {
      set parts [lrange $parts 1 end]
    }
  }
}

proc standalone::constrain {command} {
  variable queries
  set text [substitute $command]

  # Arrivals and latencies asked of the helper within the command become their values
  while {[regexp -indices {(\{\*\})?(\[\s*(?:at_mean_arrival|mean_clock_arrival)\s[^\[\]]*\])} $text match expand call]} {
    set value [render [uplevel #0 [list subst [string range $text {*}$call]]]]
    if {[lindex $expand 0] < 0 && [regexp {\s} $value] && ![string match {\[*\]} $value]} {
      set value "{$value}"
    }
    set text [string replace $text {*}$match $value]
  }

  foreach call [regexp -all -inline {\[\s*[^\s\]]+} [regsub -all {\{[^{}]*\}} $text {}]] {
    set name [string trim [string range $call 1 end]]
    if {$name ni $queries} {
      error "calls $name, which does not stand in an SDC: $command"
    }
  }
  uplevel #0 $command
  emit $text
}

proc standalone::substitute {command} {
  variable text
  set result ""
  while {[regexp -indices {(\{\*\})?\$(?:::)?(\w+)} $command match expand name]} {
    set before [string map {"{*}" ""} $result[string range $command 0 [lindex $match 0]-1]]
    if {[regexp -all {\{} $before] > [regexp -all {\}} $before]} {
      # Within braces, as in a cell name that holds a dollar sign
      append result [string range $command 0 [lindex $match 1]]
      set command [string range $command [lindex $match 1]+1 end]
      continue
    }
    set variable [string range $command {*}$name]
    if {![info exists text($variable)]} {
      error "no text for \$$variable in: $command"
    }
    set value $text($variable)
    if {[lindex $expand 0] < 0 && ![string match {\[*\]} $value] && [llength $value] > 1} {
      set value "{$value}"
    }
    append result [string range $command 0 [lindex $match 0]-1] $value
    set command [string range $command [lindex $match 1]+1 end]
  }
  return $result$command
}

# Names of computed values
# A list of objects of one kind becomes a single query, with whole buses as bus patterns;
# any other list is rendered word by word.
proc standalone::render {value} {
  set kinds [lsort -unique [lmap word $value { kind $word }]]
  if {[llength $value] > 0 && [llength $kinds] == 1 && $kinds ne "-"} {
    return [query $kinds $value]
  }
  return [join [lmap word $value { expr {[kind $word] eq "-" ? $word : [query [kind $word] [list $word]]} }]]
}

proc standalone::kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|Instance|Net)$} $word -> type]} {
    return $type
  }
  return -
}

proc standalone::query {type objects} {
  set command [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $type]
  set names [lmap object $objects { expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]} }]
  if {$type eq "Port"} {
    set names [bus_patterns $names]
  }
  return "\[$command {[join $names]}\]"
}

proc standalone::bus_patterns {names} {
  set bits {}
  set single {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend bits $bus $index
    } else {
      lappend single $name
    }
  }
  dict for {bus indices} $bits {
    if {[llength $indices] == [llength [get_ports -quiet "$bus\[*\]"]]} {
      lappend single "$bus\[*\]"
    } else {
      foreach index [lsort -integer $indices] {
        lappend single "$bus\[$index\]"
      }
    }
  }
  return [lsort -dictionary $single]
}

# Mode file
standalone::emit "# $design_name, mode $mode: stand-alone constraints of the routed layout"
standalone::emit "# Written from $mode_file and the files that it sources. Port budgets against the mean"
standalone::emit "# clock arrival name the register whose clock pin is nearest that mean at both corners."
standalone::emit ""
standalone::walk_file $mode_file

# A level's own additions to the modes that time the crossings
set extra_file [setting HANDOFF_EXTRA_SDC ""]
if {$extra_file ne "" && $mode in {func capture}} {
  standalone::emit ""
  standalone::emit "# From $extra_file"
  standalone::walk_file $extra_file
}

set output $handoff_dir/${design_name}_$mode.sdc
while {[lindex $standalone::lines end] eq ""} {
  set standalone::lines [lrange $standalone::lines 0 end-1]
}
set channel [open $output w]
puts $channel [join $standalone::lines \n]
close $channel
puts "wrote $output ([llength $standalone::lines] lines)"

foreach name [lsort [array names standalone::text]] {
  if {[string match "*-reference_pin*" $standalone::text($name)]} {
    puts "reference $mode $name: $standalone::text($name)"
  }
}

# The timing models are written from the same constraints without the input drivers,
# which write_timing_model would count into every arc.
if {$mode eq "func"} {
  set channel [open $work_dir/${mode}_model.sdc w]
  foreach line $standalone::lines {
    if {![string match "set_driving_cell *" $line]} {
      puts $channel $line
    }
  }
  close $channel
}
