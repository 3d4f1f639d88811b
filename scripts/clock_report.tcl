# Insertion delay and skew per fast domain and mode, from a database with a clock tree
source flow/settings.tcl
source flow/common.tcl

set stage [setting CLOCK_STAGE 6_cts]
open_stage $stage 1
estimate_parasitics -placement

# Latency lines of one clock at the slow corner: {min max skew} over the rising edges
proc clock_latency {clock} {
  set file [stage_report clock_latency_$clock.tmp]
  report_clock_latency -clock [get_clocks $clock] -corner slow -digits 1 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $text -> low high skew]} {
    error "no latency of $clock in the report"
  }
  return [list $low $high $skew]
}

# The scan_clk branch into the other domains is cut, so that scan_clk reaches one
# domain only and its latency there is the shift insertion of that domain.
set switches {
  adc_clk u_adc_clock_controller
  dsp_clk u_dsp_clock_controller
  axi_clk u_axi_clock_mux
}
proc scan_branch_pins {domain} {
  set pins {}
  foreach {clock instance} $::switches {
    if {$clock eq $domain} {
      continue
    }
    foreach pin [get_pins -hierarchical "${instance}*u_nand_b/B"] {
      lappend pins $pin
    }
  }
  if {$pins eq {}} {
    error "no scan_clk branch found outside $domain"
  }
  return $pins
}

set failures 0
set report [open [stage_report clock_insertion.rpt] w]
set header [format "%-8s %-8s %10s %10s %10s  %s" domain mode min_ps max_ps skew_ps verdict]
puts $report $header
puts $header
foreach domain $fast_domains {
  foreach mode {func capture shift} {
    if {$mode eq "shift"} {
      set cut [scan_branch_pins $domain]
      set_disable_timing $cut
      lassign [clock_latency scan_clk] low high skew
      unset_disable_timing $cut
    } else {
      lassign [clock_latency $domain] low high skew
    }
    set ok [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
    if {!$ok} {
      incr failures
    }
    set line [format "%-8s %-8s %10.1f %10.1f %10.1f  %s" $domain $mode $low $high $skew \
      [expr {$ok ? "PASS" : "FAIL"}]]
    puts $report $line
    puts $line
  }
}
puts $report "limits: insertion $insertion_limit ps, skew $skew_limit ps; func budget $insertion_budget_func ps"
close $report
report_clock_skew -digits 1 >> [stage_report clock_insertion.rpt]

if {$failures > 0} {
  puts "FAIL clock report: $failures domain and mode pairs over the limits"
  exit 1
}
puts "PASS clock report"
exit 0
