#!/bin/sh
# Idle against workload standard-cell power on the final netlist, commands from scripts/checks.mk
set -u
out=$1
limit_pct=$2
seconds=$3
mkdir -p "$out"

fail() {
  echo "FAIL idle-ratio: $*"
  exit 1
}

for input in "$POWER_NETLIST" "$POWER_SPEF" "$POWER_SDC"; do
  [ -s "$input" ] || fail "missing input $input"
done

# Port clocks of the idle windows, as port and period pairs
clock_arguments=""
set -- $IDLE_CLOCKS
while [ $# -ge 2 ]; do
  clock_arguments="$clock_arguments --clock $1 $2"
  shift 2
done
[ -n "$clock_arguments" ] && [ $# -eq 0 ] || fail "IDLE_CLOCKS must hold port and period pairs, not '$IDLE_CLOCKS'"

# Idle from reset, and between bursts with both domains stopped and the tables loaded
idle_arguments=""
for run in workload idle idle_burst; do
  # Window of the run, from the bench's own figures on the RTL
  timeout "$seconds" $RTL_BENCH +test=$run > "$out/rtl_$run.log" 2>&1
  start_ns=$(sed -n "s/^FIGURE ${run}_start_ns \([0-9]*\)$/\1/p" "$out/rtl_$run.log" | head -1)
  end_ns=$(sed -n "s/^FIGURE ${run}_end_ns \([0-9]*\)$/\1/p" "$out/rtl_$run.log" | head -1)
  [ -n "$start_ns" ] && [ -n "$end_ns" ] || fail "the $run run on the RTL printed no window (log $out/rtl_$run.log)"
  grep -q "^BENCH PASS$" "$out/rtl_$run.log" || fail "the $run run on the RTL did not pass (log $out/rtl_$run.log)"
  echo "NOTE idle-ratio $run window $start_ns to $end_ns ns, RTL bench: $(grep '^BENCH' "$out/rtl_$run.log" | tail -1)"

  # Activity of the netlist inside the window
  # Where adc_clk edges fall on dsp_clk or axi_clk edges for a while (at 0.8333 ns they drift by
  # 0.1 ps every 2.5 ns), the RTL and the netlist can pass a crossing one cycle apart, and the
  # netlist's window then starts later. Its run is repeated once with the window moved to its own
  # start, at the RTL window's length.
  window_start=$start_ns
  for pass in first second; do
    window_end=$((window_start + end_ns - start_ns))
    activity=$(echo "$ACTIVITY_OPTIONS" | sed -e "s|@FILE@|$out/$run.saif|" -e "s|@FROM_PS@|${window_start}000|" \
      -e "s|@SCOPE@|power_top.bench.dut|")
    rm -f "$out/$run.saif"
    timeout "$seconds" $NETLIST_BENCH +test=$run +window_end_ns=$window_end $activity > "$out/netlist_$run.log" 2>&1
    status=$?
    grep -q "^POWER window closed" "$out/netlist_$run.log" || fail "the $run run on the netlist ended early, status $status (log $out/netlist_$run.log)"
    netlist_start=$(sed -n "s/^FIGURE ${run}_start_ns \([0-9]*\)$/\1/p" "$out/netlist_$run.log" | head -1)
    [ -n "$netlist_start" ] || fail "the $run run on the netlist printed no window start (log $out/netlist_$run.log)"
    [ "$netlist_start" -ne "$window_start" ] || break
    [ $pass = first ] || fail "the $run window on the netlist moved from $window_start to $netlist_start ns between two runs"
    echo "NOTE idle-ratio $run window on the netlist starts at $netlist_start ns, $((netlist_start - start_ns)) ns after the RTL's, run again from there"
    window_start=$netlist_start
  done
  ! grep -q "^ERROR" "$out/netlist_$run.log" || fail "the $run run on the netlist has errors (log $out/netlist_$run.log)"
  [ -s "$out/$run.saif" ] || fail "no activity written for the $run run"

  # Power at the typical corner
  POWER_ACTIVITY="$out/$run.saif" POWER_SCOPE=power_top/bench/dut POWER_REPORT="$out/${run}_power.rpt" \
    timeout "$seconds" $POWER_TOOL scripts/idle_ratio/power.tcl > "$out/power_$run.log" 2>&1 \
    || fail "power analysis of the $run run failed (log $out/power_$run.log)"
  [ "$run" = workload ] || idle_arguments="$idle_arguments --idle $run $out/${run}_power.rpt $out/$run.saif $window_start $window_end"
done

python3 scripts/idle_ratio/ratio.py --workload "$out/workload_power.rpt" "$out/workload.saif" $idle_arguments \
  --netlist "$POWER_NETLIST" --limit-pct "$limit_pct" $clock_arguments --sdc "$POWER_SDC"
