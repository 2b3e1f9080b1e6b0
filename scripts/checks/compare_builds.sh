#!/usr/bin/env bash
# ============================================================================
# compare_builds.sh : first stage where two builds of one level differ
# ============================================================================
# usage: compare_builds.sh BUILD_A BUILD_B LEVEL [WORK]
# Each stage database of both builds is written as DEF and compared. The
# .odb files themselves differ between identical runs at the clock-tree
# stage, so DEF is the measure. Exit status 0 if all stages present in both
# builds match, 1 at the first difference, 2 if a stage or a tool is missing.
set -u
build_a=$1
build_b=$2
level=$3
work=${4:-$(mktemp -d /tmp/compare_builds.XXXXXX)}
mkdir -p "$work"
command -v openroad >/dev/null || { echo "missing tool: openroad"; exit 2; }

# The DEF with every connection group on a line of its own, sorted, so that
# the same pins listed in another order compare equal
normalized() {
  sed 's/ ( /\n( /g' "$1" | sort | sha256sum | cut -d' ' -f1
}

stages="1_synth 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_final"
compared=0
for stage in $stages; do
  a=$build_a/$level/results/$stage.odb
  b=$build_b/$level/results/$stage.odb
  if [ ! -e "$a" ] && [ ! -e "$b" ]; then
    continue
  fi
  if [ ! -e "$a" ] || [ ! -e "$b" ]; then
    echo "$stage: missing in one build ($a, $b)"
    exit 2
  fi
  for side in a b; do
    db=$([ $side = a ] && echo "$a" || echo "$b")
    printf 'read_db %s\nwrite_def %s\n' "$db" "$work/${stage}_$side.def" > "$work/${stage}_$side.tcl"
    openroad -no_splash -exit -threads 1 "$work/${stage}_$side.tcl" > "$work/${stage}_$side.log" 2>&1 &
  done
  wait
  for side in a b; do
    if [ ! -s "$work/${stage}_$side.def" ]; then
      echo "$stage: no DEF written for build $side (log $work/${stage}_$side.log)"
      exit 2
    fi
  done
  compared=$((compared + 1))
  if cmp -s "$work/${stage}_a.def" "$work/${stage}_b.def"; then
    echo "$stage: same"
  elif [ "$(normalized "$work/${stage}_a.def")" = "$(normalized "$work/${stage}_b.def")" ]; then
    echo "$stage: same content, in another order ($work/${stage}_a.def against _b.def)"
  else
    lines=$(diff "$work/${stage}_a.def" "$work/${stage}_b.def" | grep -c '^[<>]')
    echo "$stage: differs ($lines DEF lines, $work/${stage}_a.def against _b.def)"
    exit 1
  fi
done
if [ $compared -eq 0 ]; then
  echo "no stage database in either build"
  exit 2
fi
echo "all $compared stages the same"
