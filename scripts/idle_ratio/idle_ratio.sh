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
  activity=$(echo "$ACTIVITY_OPTIONS" | sed -e "s|@FILE@|$out/$run.saif|" -e "s|@FROM_PS@|${start_ns}000|" \
    -e "s|@SCOPE@|power_top.bench.dut|")
  rm -f "$out/$run.saif"
  timeout "$seconds" $NETLIST_BENCH +test=$run +window_end_ns=$end_ns $activity > "$out/netlist_$run.log" 2>&1
  status=$?
  grep -q "^POWER window closed" "$out/netlist_$run.log" || fail "the $run run on the netlist ended early, status $status (log $out/netlist_$run.log)"
  grep -q "^FIGURE ${run}_start_ns $start_ns$" "$out/netlist_$run.log" \
    || fail "the $run window on the netlist does not start at $start_ns ns as on the RTL"
  ! grep -q "^ERROR" "$out/netlist_$run.log" || fail "the $run run on the netlist has errors (log $out/netlist_$run.log)"
  [ -s "$out/$run.saif" ] || fail "no activity written for the $run run"

  # Power at the typical corner
  POWER_ACTIVITY="$out/$run.saif" POWER_SCOPE=power_top/bench/dut POWER_REPORT="$out/${run}_power.rpt" \
    timeout "$seconds" $POWER_TOOL scripts/idle_ratio/power.tcl > "$out/power_$run.log" 2>&1 \
    || fail "power analysis of the $run run failed (log $out/power_$run.log)"
  [ "$run" = workload ] || idle_arguments="$idle_arguments --idle $run $out/${run}_power.rpt $out/$run.saif $start_ns $end_ns"
done

python3 scripts/idle_ratio/ratio.py --workload "$out/workload_power.rpt" "$out/workload.saif" $idle_arguments \
  --netlist "$POWER_NETLIST" --limit-pct "$limit_pct"
