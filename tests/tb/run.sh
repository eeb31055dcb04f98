#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/tb/run}
TESTS="workload latency rates ordering rebase integrity backpressure reset_core reset_mc reset_both power_up review range_end key_missing fill_fail"
EXTRA=""
# --unplanted runs the upper-tree phases without their roots, which must fail
case "${1:-}" in
  --unplanted) EXTRA="+unplanted"; shift; TESTS="rates reset_mc" ;;
esac
[ $# -gt 0 ] && TESTS="$*"

mkdir -p "$BUILD"
if [ -z "${SKIP_BUILD:-}" ]; then
  rm -f "$BUILD/obj/bench"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 +define+MIE_CHECKS \
    --top-module mie_tb --Mdir "$BUILD/obj" -o bench \
    rtl/*.sv rtl/macros/*.v tb/cells/*.v \
    tb/mie_tb_blake3_pkg.sv tb/mie_tb_pkg.sv tb/mie_tb_home.sv tb/mie_tb_scoreboard.sv tb/mie_tb_channel.sv \
    tb/mie_tb_sideband.sv tb/mie_tb_protocol.sv tb/mie_tb.sv \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$BUILD/build.log" 2>&1
  if [ ! -x "$BUILD/obj/bench" ]; then
    grep -m 5 "%Error" "$BUILD/build.log"
    echo "the bench does not build; see $BUILD/build.log"
    exit 1
  fi
fi

passed=0
failed=0
total=0
for test in $TESTS; do
  log="$BUILD/$test.log"
  # Every register, memory and bench variable without an initial value starts random, as in the
  # sign-off command's gate-level runs.
  "$BUILD/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 "+test=$test" $EXTRA +period_ns=1 > "$log" 2>&1
  verdict=$(grep -v -e '^FIGURE ' -e '^- ' -e '^$' "$log" | tail -n 1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(echo "$total + ${seconds:-0}" | bc)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass  $test  ${seconds}s"
  else
    failed=$((failed + 1))
    echo "FAIL  $test  ${seconds}s  $(grep -m 1 'BENCH FAIL' "$log")"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done
echo "cpu ${total}s over all runs"
echo "$passed passed, $failed failed"
