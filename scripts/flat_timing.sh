#!/bin/bash
# Flat timing across the levels
set -u
cd "$(dirname "$0")/.."
usage="usage: scripts/flat_timing.sh [--lane NETLIST] [--lane-spef SPEF] [--top NETLIST] [--top-spef SPEF]"
lane=build/rvu_lane/final.v
lane_spef=build/rvu_lane/final.spef
top=build/rvu_top/final.v
top_spef=build/rvu_top/final.spef
while [ $# -gt 0 ]; do
  case $1 in
    --lane) lane=${2:-}; shift 2 ;;
    --lane-spef) lane_spef=${2:-}; shift 2 ;;
    --top) top=${2:-}; shift 2 ;;
    --top-spef) top_spef=${2:-}; shift 2 ;;
    *) echo "$usage"; echo "FAIL flat timing: unknown argument $1"; exit 1 ;;
  esac
done
out=build/scripts/flat
mkdir -p $out
failures=()

# Check the inputs of both levels
for file in $lane $lane_spef flow/sdc/rvu_lane_func.sdc flow/sdc/rvu_lane_shift.sdc flow/budgets.tcl scripts/flat_timing.tcl; do
  if [ ! -f "$file" ]; then
    echo "FAIL flat timing: missing $file"
    exit 1
  fi
done
levels=(rvu_lane rvu_top)
for file in $top $top_spef flow/sdc/rvu_top_func.sdc flow/sdc/rvu_top_shift.sdc; do
  if [ ! -f "$file" ]; then
    echo "missing $file, so only the partition alone is timed"
    failures+=("missing $file")
    levels=(rvu_lane)
  fi
done

# Time each level in one session per mode and corner
# The partition alone comes first, since its internal hold is the reference
# for the same paths in the flat top.
sessions=()
for level in "${levels[@]}"; do
  for mode in func shift; do
    for corner in SS FF; do
      session=${level}_${mode}_$corner
      rm -f $out/$session.summary
      echo "timing $level in $mode mode at $corner"
      FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_LANE_NETLIST=$lane \
        FLAT_LANE_SPEF=$lane_spef FLAT_TOP_NETLIST=$top FLAT_TOP_SPEF=$top_spef \
        timeout 3600 sta -no_init -no_splash -threads 8 -exit scripts/flat_timing.tcl > $out/$session.log 2>&1
      status=$?
      if [ $status -ne 0 ] || ! grep -q "^flat timing done" $out/$session.log || [ ! -f $out/$session.summary ]; then
        grep -E "^Error" $out/$session.log | tail -3
        echo "$session did not finish (exit $status), see $out/$session.log"
        failures+=("$session did not run")
        continue
      fi
      grep -E "^(func|shift|setup|hold) " $out/$session.log
      sessions+=($session)
    done
  done
done

# Read one figure of a session in ps
figure() {
  awk -v key="$2" -v name="${3:-}" '$1 == key && (name == "" || $2 == name) { print $NF }' $out/$1.summary
}

# Tabulate setup and hold
echo
printf "%-9s %-6s %-6s %10s %10s %10s %10s\n" level mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
for session in "${sessions[@]}"; do
  IFS=_ read -r level_name level_kind mode corner <<< "$session"
  printf "%-9s %-6s %-6s %10.1f %10.1f %10.1f %10.1f\n" "${level_name}_$level_kind" $mode $corner \
    $(figure $session setup_wns) $(figure $session setup_tns) $(figure $session hold_wns) $(figure $session hold_tns)
done

# Compare the hold inside each partition with the partition alone
for session in "${sessions[@]}"; do
  [[ $session == rvu_top_* ]] || continue
  reference=rvu_lane_${session#rvu_top_}
  label=$(echo ${session#rvu_top_} | tr _ ' ')
  echo
  echo "$label: worst paths across the partition boundary, slack in ps"
  for key in boundary_setup_into_partitions boundary_setup_out_of_partitions boundary_hold_into_partitions \
             boundary_hold_out_of_partitions; do
    printf "  %-34s %8.1f\n" "$(echo ${key#boundary_} | tr _ ' ')" $(figure $session $key)
  done
  for k in 0 1 2 3; do
    printf "  clk_en of u_lane%d at its root gate: setup %8.1f ps, hold %8.1f ps\n" $k \
      $(figure $session clock_enable_setup u_lane$k) $(figure $session clock_enable_hold u_lane$k)
  done
  if [ ! -f $out/$reference.summary ]; then
    failures+=("no $reference to compare the partitions' hold with")
    continue
  fi
  alone=$(figure $reference internal_hold rvu_lane)
  printf "%s: hold inside each partition against the partition alone (%.1f ps)\n" "$label" $alone
  for k in 0 1 2 3; do
    flat=$(figure $session internal_hold u_lane$k)
    printf "  u_lane%d %8.1f ps, %+6.1f ps\n" $k $flat $(awk -v a=$flat -v b=$alone 'BEGIN { print a - b }')
  done
done

# Judge the top's side of the partition pins against their budgets
# Each top session writes the number of figures that it owes; the partition's
# own side of the responses is printed, since its sign-off judges it.
for session in "${sessions[@]}"; do
  [[ $session == rvu_top_* ]] || continue
  label=$(echo ${session#rvu_top_} | tr _ ' ')
  echo
  echo "$label: partition pins against the partition's budgets, ps from its mean clock arrival"
  count=$(awk '$1 == "budget" || $1 == "budget_skipped" || $1 == "budget_partition"' $out/$session.summary | wc -l)
  expected=$(awk '$1 == "budget_expected" { print $2 }' $out/$session.summary)
  if [ -z "$expected" ] || [ "$count" -ne "$expected" ]; then
    failures+=("$count of ${expected:-unknown} budget figures in $label")
  fi
  awk '$1 == "budget_skipped" { printf "  %-8s %-15s %-19s not timed, setup from the scan inputs is cut in this mode\n", $2, $3, $4 }
       $1 == "budget" || $1 == "budget_partition" {
         met = ($6 == "<=") ? ($5 <= $7) : ($5 >= $7)
         verdict = ($1 == "budget") ? (met ? "met" : "missed") : "shown"
         printf "  %-8s %-15s %-19s %8.1f %s %7.1f  %-6s %s\n", $2, $3, $4, $5, $6, $7, verdict, $8
       }' $out/$session.summary
  while read -r partition group figure value limit; do
    failures+=("$(printf "%s %s %s %.1f ps against %.1f ps in %s" $partition $group $figure $value $limit "$label")")
  done < <(awk '$1 == "budget" && !(($6 == "<=") ? ($5 <= $7) : ($5 >= $7)) { print $2, $3, $4, $5, $7 }' \
             $out/$session.summary)
done

# Judge setup and hold of the flat top
echo
worst_setup=""
worst_hold=""
for session in "${sessions[@]}"; do
  [[ $session == rvu_top_* ]] || continue
  for check in setup hold; do
    slack=$(figure $session ${check}_wns)
    if awk -v s=$slack 'BEGIN { exit !(s < 0) }'; then
      failures+=("$(printf "%s WNS %.1f ps in %s" $check $slack "$(echo ${session#rvu_top_} | tr _ ' ')")")
    fi
  done
  worst_setup=$(awk -v a="$worst_setup" -v b=$(figure $session setup_wns) 'BEGIN { print (a == "" || b < a) ? b : a }')
  worst_hold=$(awk -v a="$worst_hold" -v b=$(figure $session hold_wns) 'BEGIN { print (a == "" || b < a) ? b : a }')
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "FAIL flat timing: $(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g')"
  exit 1
fi
printf "PASS flat timing: worst setup %.1f ps and hold %.1f ps over both modes at SS and FF, the top within every partition budget\n" \
  $worst_setup $worst_hold
