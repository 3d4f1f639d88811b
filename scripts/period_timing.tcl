# Endpoint slacks of a routed layout at a given adc_clk period, one mode and one corner a session
#
# Environment: TIMING_DB (a final database), TIMING_SPEF (its extracted parasitics), TIMING_MODE
# (func, shift or capture), TIMING_CORNER (slow or fast), ADC_CLK_PERIOD (ps, read by the SDC),
# TIMING_OUT (a TSV file), and TIMING_SLACK_MAX (ps, default 0). Setup is written at the slow corner,
# hold at the fast one: one line for each endpoint with less slack than that, worst path only, with
# its start, clocks and logic depth (cells on the data path, the launching register left out).
source flow/settings.tcl
source flow/common.tcl

foreach variable {TIMING_DB TIMING_SPEF TIMING_MODE TIMING_CORNER ADC_CLK_PERIOD TIMING_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL period timing: $variable is not set"
    exit 1
  }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$mode ni {func shift capture} || $corner ni {slow fast}} {
  puts "FAIL period timing: mode $mode or corner $corner unknown"
  exit 1
}
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set adc_period [get_property [get_clocks adc_clk] period]
puts "period timing: $mode $corner_tag($corner), adc_clk period $adc_period ps"

set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set out [open $::env(TIMING_OUT) w]
puts $out "# $mode $corner_tag($corner) $check, adc_clk period $adc_period ps"
puts $out "check\tmode\tcorner\tslack_ps\tendpoint\tstartpoint\tstart_clock\tend_clock\tdepth\tdata_ps"
set slack_max [expr {[info exists ::env(TIMING_SLACK_MAX)] ? $::env(TIMING_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay $kind -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set count 0
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set start_clock [get_name [get_property $end startpoint_clock]]
  set end_clock [get_name [get_property $end endpoint_clock]]
  # Logic depth: distinct cells whose output pin lies on the data path
  set cells {}
  set first ""
  set last_arrival 0
  set first_arrival ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first_arrival eq ""} {
      set first_arrival $arrival
    }
    set last_arrival $arrival
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_full_name [get_property $pin instance]]
    if {[get_property $pin direction] eq "output"} {
      lappend cells $instance
    }
  }
  set depth [expr {max(0, [llength [lsort -unique $cells]] - 1)}]
  puts $out [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%s\t%s\t%d\t%.1f" $check $mode $corner_tag($corner) \
    $slack $endpoint $startpoint $start_clock $end_clock $depth [expr {$last_arrival - $first_arrival}]]
  incr count
}
close $out
puts "period timing: $count endpoints with $check slack below $slack_max ps"
