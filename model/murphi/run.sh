#!/bin/sh
# =====================================================================
# run.sh
# Build and check the ixu protocol models
# =====================================================================
#
# Usage: run.sh [CONFIGURATION ...]
# Without arguments every normal configuration is checked. A configuration
# named on the command line (for example intake_no_gap) is checked alone.
# A variant configuration breaks one rule on purpose and passes only when
# the verifier rejects it.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/murphi}
limit=${LIMIT:-300}
threads=${THREADS:-4}
mkdir -p "$build"

# name, model, pass or the property a variant must fail, constants
configurations='
messages                ixu_messages pass
intake_schedule_l3      ixu_intake   pass                             LANES=3
intake_schedule_l2      ixu_intake   pass                             LANES=2
intake_schedule_l1      ixu_intake   pass                             LANES=1
intake_cache            ixu_intake   pass                             EXITS=false VALUES=1 SETS=2 INSTANCES=4
intake_cache_l2         ixu_intake   pass                             EXITS=false VALUES=1 SETS=2 INSTANCES=4 LANES=2
intake_cache_l1         ixu_intake   pass                             EXITS=false VALUES=1 SETS=2 INSTANCES=4 LANES=1
intake_cache_stall      ixu_intake   pass                             EXITS=false VALUES=1 SETS=2 INSTANCES=4 FREEZE=true
intake_cache_enable     ixu_intake   pass                             EXITS=false VALUES=1 SETS=2 INSTANCES=4 CACHE_TOGGLE=true
intake_wait_bound_1     ixu_intake   exit_refused_too_long            EXIT_WAIT_BOUND=1
intake_no_gap           ixu_intake   store_read_meets_a_save          VARIANT=1
intake_fixed_restore    ixu_intake   exit_refused_too_long            VARIANT=2
intake_held_read        ixu_intake   entry_issued_with_a_stale_matrix VARIANT=3 EXITS=false VALUES=1 SETS=2 INSTANCES=4
intake_late_invalidate  ixu_intake   entry_issued_with_a_stale_matrix VARIANT=4 EXITS=false VALUES=1 SETS=2 INSTANCES=4 FREEZE=true
intake_latched_hit      ixu_intake   entry_issued_with_a_stale_matrix VARIANT=5 EXITS=false VALUES=1 SETS=2 INSTANCES=4 LANES=2
intake_held_refill      ixu_intake   entry_issued_with_a_stale_matrix VARIANT=6 EXITS=false VALUES=1 SETS=2 INSTANCES=4 LANES=1
intake_unpaced_refill   ixu_intake   issue_pacing                     VARIANT=7 EXITS=false VALUES=1 SETS=2 INSTANCES=4 LANES=1
messages_early_restore  ixu_messages restore_empty_flag               VARIANT=1
messages_reset_response ixu_messages entry_result_with_a_stale_matrix VARIANT=2
'

check() {
  name=$1 model=$2 expect=$3
  shift 3
  source=$build/$name.m
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $key: \).*;/\1$value;/" "$source"
    grep -q "^  $key: $value;" "$source" || {
      echo "$name: constant $key not found"
      return 1
    }
  done

  rumur --threads "$threads" --output "$build/$name.c" "$source" || return 1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 1

  start=$(date +%s)
  timeout "$limit" stdbuf -oL "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log")
  failure=$(grep -m 1 -E 'failed|deadlock' "$build/$name.log")

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, time-out after ${limit} s"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "$name: PASS, ${states:-?} states, ${seconds} s"
      return 0
    fi
    echo "$name: FAIL, ${failure:-verifier exit $status}"
    return 1
  fi
  property=$(echo "$expect" | tr _ ' ')
  if [ "$status" -ne 0 ] && echo "$failure" | grep -q "$property"; then
    echo "$name: PASS, rejected as intended: $property"
    return 0
  fi
  echo "$name: FAIL, expected '$property', got ${failure:-exit $status}"
  return 1
}

result=0
ran=0
while read -r name model expect settings; do
  [ -n "$name" ] || continue
  if [ $# -gt 0 ]; then
    case " $* " in
      *" $name "*) ;;
      *) continue ;;
    esac
  fi
  ran=$((ran + 1))
  # shellcheck disable=SC2086
  check "$name" "$model" "$expect" $settings || result=1
done <<EOF
$configurations
EOF

if [ $# -gt 0 ] && [ "$ran" -ne $# ]; then
  echo "unknown configuration in: $*"
  result=1
fi
exit $result
