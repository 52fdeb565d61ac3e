#!/bin/sh
# ======================================================================
# regress.sh
# Solver unit testbench runs at both lane counts
# ======================================================================

set -e
cd "$(dirname "$0")/../.."

failed=0
for lanes in 4 2; do
  while read -r name args; do
    [ -z "$name" ] && continue
    result=$(tests/solver/run.sh "$lanes" $args 2>&1 | grep -E "^(LANES|PASS|FAIL)" | tr '\n' ' ')
    echo "lanes $lanes  $name  $result"
    case "$result" in
      *PASS*) ;;
      *) failed=1 ;;
    esac
  done <<'RUNS'
step_surface   +mode=step +vcycles=1 +inputs=surface +seed=1
step_noise     +mode=step +vcycles=1 +inputs=noise +seed=2
stream_default +mode=stream +vcycles=4 +inputs=surface +seed=3
stream_noise   +mode=stream +vcycles=2 +inputs=noise +seed=4
stream_short   +mode=stream +vcycles=3 +inputs=noise +seed=5 +n_pre=1 +n_post=0 +n_bottom=1
stream_long    +mode=stream +vcycles=1 +inputs=surface +seed=6 +n_pre=3 +n_post=2 +n_bottom=5
RUNS
done

if [ "$failed" -ne 0 ]; then
  echo "solver regression FAILED"
  exit 1
fi
echo "solver regression passed"
