#!/bin/bash
# Sign-off of every release level in three lanes

set -u
lane_dir=build/signoff/lanes
mkdir -p "$lane_dir"
rm -f "$lane_dir"/*
checkout_sum() {
  git ls-files -z | xargs -0 sha256sum | sha256sum
}
checkout=$(checkout_sum)
run_start=$(date +%s)

elapsed() {
  echo $(( $(date +%s) - run_start ))
}

# Run one make target in a lane
# A step whose make fails marks the lane failed, and the lane goes on with
# the steps that do not need it. The run stops a lane once a tracked file
# of the checkout has changed, since a later make would read other sources.
step() {
  local lane=$1 target=$2
  local started=$(elapsed)
  echo "signoff: lane $lane, $target started at $(date +%T) (+${started} s)"
  if make --no-print-directory "$target" >> "$lane_dir/$lane.log" 2>&1; then
    echo "$target pass $started $(elapsed)" >> "$lane_dir/steps.tsv"
    echo "signoff: lane $lane, $target passed after $(( $(elapsed) - started )) s"
  else
    echo "$target fail $started $(elapsed)" >> "$lane_dir/steps.tsv"
    echo "signoff: lane $lane, $target FAILED after $(( $(elapsed) - started )) s, see $lane_dir/$lane.log"
    echo fail > "$lane_dir/$lane.status"
  fi
  if [ "$(checkout_sum)" != "$checkout" ]; then
    echo "signoff: the checkout changed during $target, so lane $lane stops; start a new run" >&2
    echo fail > "$lane_dir/$lane.status"
    touch "$lane_dir/stop"
    exit 1
  fi
}

# Mark a result for the other lanes, and wait for one
mark() {
  touch "$lane_dir/$1.ready"
}

wait_for() {
  local lane=$1 name=$2
  echo "signoff: lane $lane waits for $name"
  while [ ! -e "$lane_dir/$name.ready" ]; do
    if [ -e "$lane_dir/stop" ]; then
      echo fail > "$lane_dir/$lane.status"
      exit 1
    fi
    sleep 20
  done
}

# Lanes
# A detailed route or an ECO reroute takes about 20 GB, a sign-off run
# about 8 GB, and the machine has 48 GB, so lanes A and B each hold one
# 8-thread job at a time and lane S only light ones. Release 2.1's clock
# tree runs on lane S beside release 2.0's, and its route on lane A after
# release 1.0's.
lane_a() {
  step A cts
  step A route
  wait_for A r21-cts
  step A r21-route
  step A r21
  step A r21-handoff
  step A eco
  step A build/handoff/views.done
  step A eco1
  step A eco1-handoff
  mark eco1
  wait_for A r2-layout
  step A signoff-r21
  step A signoff-r21-900
  step A signoff-eco1
  step A signoff-release
}

lane_b() {
  step B r2-skew
  step B r2-handoff
  mark r2-layout
  step B eco3
  step B eco3-handoff
  step B grade1g
  step B grade1g-handoff
  step B eco2
  step B eco2-handoff
  step B signoff-r2
  step B signoff-r2-900
  step B signoff-eco2
  step B signoff-eco2-900
  step B signoff-eco3
  step B signoff-eco3-900
  wait_for B eco1
  step B signoff-grade1g
}

lane_s() {
  step S r21-cts
  mark r21-cts
}

# Copies, derived sources and flow folders, made once before the lanes
# Their rules write fixed file names, which two makes at once would share.
for target in eco1-src eco2-src r2-src eco3-src grade1g-src grade1g-root r2-root r21-root check-power-sources; do
  step prep $target
done
if [ -e "$lane_dir/prep.status" ]; then
  echo "signoff: the sources could not be prepared, see $lane_dir/prep.log" >&2
  exit 1
fi

lane_a &
lane_b &
lane_s &
wait

status=0
for lane in A B S; do
  if [ -e "$lane_dir/$lane.status" ]; then
    status=1
  fi
done
echo "signoff: every lane ended after $(elapsed) s, steps in $lane_dir/steps.tsv"
python3 flow/signoff_summary.py --lanes "$lane_dir" > "$lane_dir/summary.txt" || status=1
cat "$lane_dir/summary.txt"
if [ $status -ne 0 ]; then
  echo "signoff: FAIL, failed steps:"
  awk '$2 == "fail" {print "  " $1}' "$lane_dir/steps.tsv"
fi
exit $status
