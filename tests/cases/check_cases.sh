#!/usr/bin/env bash
# Own checks on the small cases
# Each case must end with the verdict given and print the line given, so that
# a check that miscounts spare cells cannot pass a bad case unseen.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases
out=${OUT:-build/ci/cases}
mkdir -p "$out"
top="--top $cases/rvu_top_spares.v"
status=0

# Run one case and compare its verdict
expect() {
  local name=$1 verdict=$2 reason=$3
  shift 3
  echo "case $name: expect $verdict"
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  local last
  last=$(grep -E '^(PASS|FAIL)' "$out/$name.log" | tail -1)
  echo "  $last"
  if [ -z "$last" ] || [ "${last%% *}" != "$verdict" ] || ! grep -qF -- "$reason" "$out/$name.log"; then
    echo "  wrong verdict, see $out/$name.log"
    status=1
  elif { [ "$verdict" = PASS ] && [ $code -ne 0 ]; } || { [ "$verdict" = FAIL ] && [ $code -eq 0 ]; }; then
    echo "  exit status $code does not match the verdict"
    status=1
  fi
}

# Spare cells of both levels counted apart
expect clock_gates_spares PASS "total, 4 partitions                 5        5        5" python3 scripts/clock_gate_share.py --lane $cases/rvu_lane_spares.v $top
expect slvt_spares PASS "total, 4 partitions                29       5      24       0" python3 scripts/slvt_share.py --lane $cases/rvu_lane_spares.v $top
expect scan_enable_spares PASS "spare clock gates with SE tied low and GCLK open 1, accepted" python3 scripts/scan_functional.py --lane $cases/rvu_lane_spares.v $top
expect scan_spares PASS "spare scan flops 1, counted among the scan flops" python3 scripts/scan_shift.py --level rvu_lane --lane $cases/rvu_lane_spares.v \
  --lane-chains $cases/rvu_lane_spares_chains.txt --out "$out/scan"

# Shares that meet their targets only with the spares counted
expect clock_gates_miscount FAIL "total at 89.2%" \
  python3 scripts/clock_gate_share.py --lane $cases/rvu_lane_spares_miscount.v $top
expect spare_gate_in_use FAIL "spare clock gate spare_bank0_icg clocks 1 flops" \
  python3 scripts/clock_gate_share.py --lane $cases/rvu_lane_spares_miscount.v $top
expect slvt_miscount FAIL "rvu_lane at 33.3%" python3 scripts/slvt_share.py --lane $cases/rvu_lane_spares_miscount.v $top

# Tied test enables
expect scan_enable_spare_gate_in_use FAIL "spare_bank0_icg/SE is driven from cell spare_bank0_tielo" \
  python3 scripts/scan_functional.py --lane $cases/rvu_lane_spares_miscount.v $top
expect scan_enable_gate_tied FAIL "u_gate/SE is driven from cell tie " \
  python3 scripts/scan_functional.py --lane $cases/rvu_lane_gate_enable_tied.v $top
expect scan_enable_flop_tied FAIL "stage1/SE is driven from cell tie " \
  python3 scripts/scan_functional.py --lane $cases/rvu_lane_scan_enable_tied.v $top

# Chain list without the spare flop
expect scan_spare_left_out FAIL "the chains hold 39 flops of 40" \
  python3 scripts/scan_shift.py --level rvu_lane --lane $cases/rvu_lane_spares.v \
  --lane-chains $cases/rvu_lane_spares_chains_short.txt --out "$out/scan"

# Spare flops through reset: one on a gate that reset leaves unknown
expect spare_reset PASS "all 5 spare flops are clocked in reset" \
  python3 scripts/spare_reset.py --lane $cases/rvu_lane_spares.v $top --out "$out/spare_reset"
expect spare_reset_closed_gate FAIL "not set by reset: spare_gather1_sdfh_0 (0 clock edges in reset, QN x)" \
  python3 scripts/spare_reset.py --lane $cases/rvu_lane_spares.v --top $cases/rvu_top_spares_closed.v --out "$out/spare_reset"

# Partition budgets as the top's flow and flat timing read them
expect budgets_read PASS "22 port delays, 760 ps latest for req_addr" \
  env BUDGET_SDC=flow/sdc/rvu_lane_func.sdc openroad -no_init -exit $cases/read_budgets.tcl
expect budgets_fixed_reference FAIL "rvu_lane_budget_fixed.sdc:9: the delay does not count from at_mean_arrival clk" \
  env BUDGET_SDC=$cases/rvu_lane_budget_fixed.sdc openroad -no_init -exit $cases/read_budgets.tcl

if [ $status -ne 0 ]; then
  echo "FAIL own checks on the cases"
  exit 1
fi
echo "PASS own checks on the cases"
