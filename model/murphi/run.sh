#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-4}
mkdir -p "$build"
status=0

# A configuration that expects "fails" sets one rule back to a version that the
# models showed wrong, so it must end with an error trace.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  source=$build/$name.m
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $key : \)[^;]*;/\1$value;/" "$source"
  done

  rumur --quiet --deadlock-detection stuck --threads "$threads" -o "$build/$name.c" "$source" || exit 1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1
  start=$(date +%s)
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1 | cut -d' ' -f1)
  message=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//; s/.*: //')
  missed=$(grep 'not hit' "$build/$name.log" | sort -u | sed 's/^[[:space:]]*cover "\(.*\)" not hit/\1/' | paste -sd, -)

  if [ "$result" -eq 124 ]; then
    verdict="TIMEOUT"
    status=1
  elif [ "$expect" = pass ] && [ -z "$message" ] && grep -q 'State Space Explored' "$build/$name.log"; then
    verdict="pass"
  elif [ "$expect" = fails ] && [ "$result" -ne 0 ] && [ -n "$message" ]; then
    verdict="fails as expected"
  else
    verdict="UNEXPECTED"
    status=1
  fi
  printf '%-24s %-18s %10s states %4s s  %s\n' "$name" "$verdict" "${states:-?}" "$seconds" "$message"
  if [ -n "$missed" ]; then
    printf '%24s covers not hit: %s\n' '' "$missed"
  fi
}

# MESSAGE MODEL
check protocol_tamper protocol pass MC_RESET=false CORE_RESET=false
check protocol_mc_reset protocol pass TAMPER=false CORE_RESET=false
check protocol_core_reset protocol pass TAMPER=false MC_RESET=false
check protocol_node protocol pass TAMPER=false MC_RESET=false CORE_RESET=false SIBLING=true WARM_START=true
check protocol_node_early protocol fails TAMPER=false MC_RESET=false CORE_RESET=false SIBLING=true WARM_START=true NODE_WAITS=false
check protocol_stale_response protocol fails TAMPER=false CORE_RESET=false RESPONSE_EPOCH=false
check protocol_cut_burst protocol fails TAMPER=false MC_RESET=false FINISH_BURST=false

# PIPELINE MODEL
check pipeline pipeline pass
check pipeline_replay pipeline fails RESIGN_DRAINS=false

exit $status
