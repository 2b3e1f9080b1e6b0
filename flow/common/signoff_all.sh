#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both revisions of both levels, from sources to views, the
# sign-off command on each configuration, then the project's own checks
# ============================================================================
# Called by 'make signoff'. Steps that do not depend on each other run side
# by side, each with its log under build/make-logs/:
#   1. partition (base): build and views
#   2. top (base): build and views          | partition ECO round and views,
#                                           | then signoff on both partitions
#   3. top ECO round and views              | signoff on the base top, then
#                                           | the base's own checks
#   4. hand-off SDCs of all four view folders | signoff on the ECO top, then
#      and the Liberty views timed against   | the ECO revision's own checks
#      their databases                       |
# The top is routed on the partition's views, and the top's levels and drop
# checks read the partition's sign-off report, so each top's sign-off runs
# after its partition's. A step whose inputs come from a failed step is
# skipped, with exit status 3 in its .rc file; every other step runs. The
# exit status is 1 if any step failed or was skipped.
set -u
MAKE=${MAKE:-make}
logs=build/make-logs
mkdir -p "$logs"
status=0

# step NAME COMMAND... : run one step with its log; record its exit status
step() {
  local name=$1; shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local rc=$?
  echo "$name: exit $rc after $(( (SECONDS - start) / 60 )) min (log $logs/$name.log)"
  echo "$rc" > "$logs/$name.rc"
  return $rc
}

# after NAME... : true if each named step has run and exited 0
after() {
  local name
  for name in "$@"; do
    [ "$(cat "$logs/$name.rc" 2>/dev/null)" = 0 ] || return 1
  done
}

# needs STEP NAME... -- COMMAND... : run the step if the named steps passed
needs() {
  local step=$1; shift
  local names=()
  while [ "$1" != "--" ]; do names+=("$1"); shift; done
  shift
  if after "${names[@]}"; then
    step "$step" "$@"
  else
    echo "$step: skipped, since one of ${names[*]} failed"
    echo "skipped: one of ${names[*]} failed" > "$logs/$step.log"
    echo 3 > "$logs/$step.rc"
    return 3
  fi
}

# wait_all PID... : wait for background branches; fail if any failed
wait_all() {
  local pid
  for pid in "$@"; do wait "$pid" || status=1; done
}

m() { $MAKE --no-print-directory "$@"; }
s() { signoff run "signoff/$1.toml" --out "build/signoff/$1"; }

rm -f "$logs"/*.rc

# 1
step partition m partition-final partition-views || status=1

# 2
needs top partition -- m top-final top-views & a=$!
{ r=0
  needs partition_eco partition -- m partition-eco partition-eco-views || r=1
  needs signoff_gbdt_partition partition -- s gbdt_partition || r=1
  needs signoff_gbdt_partition_eco partition_eco -- s gbdt_partition_eco || r=1
  exit $r; } & b=$!
wait_all $a $b

# 3
needs top_eco top partition_eco -- m top-eco top-eco-views & a=$!
{ r=0
  needs signoff_gbdt_cluster top -- s gbdt_cluster || r=1
  needs own top -- m signoff-own || r=1
  exit $r; } & b=$!
wait_all $a $b

# 4
{ r=0
  needs handoff_sdc top top_eco -- m handoff-sdc handoff-sdc-selftest || r=1
  needs views_check top top_eco -- m views-check views-check-selftest || r=1
  exit $r; } & a=$!
{ r=0
  needs signoff_gbdt_cluster_eco top_eco -- s gbdt_cluster_eco || r=1
  needs own_eco top_eco -- m signoff-own-eco || r=1
  exit $r; } & b=$!
wait_all $a $b

# verdicts
for config in gbdt_partition gbdt_cluster gbdt_partition_eco gbdt_cluster_eco; do
  echo "$config: $(tail -n 1 "$logs/signoff_$config.log" 2>/dev/null || echo 'no log')"
done
exit $status
