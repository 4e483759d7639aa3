#!/usr/bin/env bash
# Flow stage run again on a finished build's input
# repeat_stage.sh BUILD REPEAT STAGE
set -euo pipefail

if (($# != 3)); then
  echo "usage: $0 BUILD REPEAT STAGE" >&2
  exit 2
fi
build=$(realpath "$1")
repeat=$(realpath -m "$2")
stage=$3
root=$(dirname "$(dirname "$(realpath "$0")")")

# Target, targets taken as made, inputs and outputs of each stage
case $stage in
  synth) target=synth; held="libs"; inputs=""; outputs="1_synth.v" ;;
  floorplan) target=floorplan; held="synth"; inputs="1_synth.v"; outputs="2_floorplan.odb" ;;
  global_place) target=global-place; held="floorplan"; inputs="2_floorplan.odb"; outputs="3_1_global.odb" ;;
  stitch) target=stitch; held="global-place"; inputs="3_1_global.odb"; outputs="3_2_stitched.odb" ;;
  place) target=place; held="stitch"; inputs="3_2_stitched.odb"; outputs="3_place.odb" ;;
  cts) target=cts; held="place"; inputs="3_place.odb"; outputs="4_0_tree.odb 4_cts.odb" ;;
  skew) target=skew; held="cts"; inputs="4_cts.odb"; outputs="4_1_skew.odb" ;;
  global_route) target=global-route; held="skew"; inputs="4_1_skew.odb"; outputs="5_1_grt.odb" ;;
  trunk_route) target=trunk-route; held="global-route"; inputs="5_1_grt.odb"; outputs="5_2_trunk.odb" ;;
  detail_route) target=detail-route; held="trunk-route"; inputs="5_2_trunk.odb"; outputs="5_2_route.odb" ;;
  extract_route) target=extract-route; held="route-rule-check"; inputs="5_2_route.odb"; outputs="5_2_route.spef" ;;
  clock_slew) target=clock-slew; held="extract-route tt-libs"; inputs="5_2_route.odb 5_2_route.spef"
    outputs="reports/clock_slew_tt.txt" ;;
  clock_route) target=clock-route; held="clock-slew"; inputs="5_2_route.odb reports/clock_slew_tt.txt"
    outputs="5_2_clock.odb" ;;
  extract_clock) target=extract-clock; held="clock-route"; inputs="5_2_clock.odb"; outputs="5_2_clock.spef" ;;
  eco_vt) target=eco-vt; held="extract-clock clock-slew-after"; inputs="5_2_clock.odb 5_2_clock.spef"
    outputs="5_3_vt.odb" ;;
  eco) target=eco; held="eco-vt"; inputs="5_3_vt.odb 5_2_clock.spef"; outputs="5_4_eco.odb" ;;
  route_clean) target=route-clean; held="eco"; inputs="5_4_eco.odb"; outputs="5_5_clean.odb" ;;
  route_patch) target=route-patch; held="route-clean"; inputs="5_5_clean.odb"; outputs="5_6_patch.odb" ;;
  finish) target=finish; held="route-patch"; inputs="5_6_patch.odb"; outputs="6_final.odb 6_final.def 6_final.v 6_final.spef" ;;
  gds) target=gds; held="finish"; inputs="6_final.def"; outputs="6_final.gds" ;;
  *) echo "[repeat] unknown stage $stage" >&2; exit 2 ;;
esac

# Lay out the repeat folder with the build's inputs
# The inputs are copied, not linked, since a stage may write over a file of
# its own folder.
echo "[repeat] $stage: inputs from $build into $repeat"
rm -rf "$repeat"
mkdir -p "$repeat/reports" "$repeat/stamps"
ln -s "$build/lib" "$repeat/lib"
[[ -d $build/lib_tt ]] && ln -s "$build/lib_tt" "$repeat/lib_tt"
for file in stamps/libs.sha256 $inputs; do
  if [[ ! -f $build/$file ]]; then
    echo "[repeat] $stage: input $build/$file is missing" >&2
    exit 1
  fi
  cp "$build/$file" "$repeat/$file"
done
for file in $outputs; do
  if [[ ! -f $build/$file ]]; then
    echo "[repeat] $stage: output $build/$file of the first run is missing" >&2
    exit 1
  fi
done

# Run the stage alone
flags=()
for name in $held; do
  flags+=(-o "$name")
done
start=$(date +%s)
make -C "$root" --no-print-directory "$target" "${flags[@]}" BUILD="$repeat" > "$repeat/make.log" 2>&1 || {
  echo "[repeat] $stage: make $target failed, see $repeat/make.log and $repeat/logs" >&2
  exit 1
}
echo "[repeat] $stage: ran in $(($(date +%s) - start)) s"

# Compare the outputs byte for byte
# A SPEF carries the time it was written in its *DATE line, which is left out.
digest() {
  if [[ $1 == *.spef ]]; then
    grep -v '^\*DATE ' "$1" | sha256sum | cut -c1-16
  else
    sha256sum < "$1" | cut -c1-16
  fi
}
status=0
for file in $outputs; do
  first=$(digest "$build/$file")
  second=$(digest "$repeat/$file")
  if [[ $first == "$second" ]]; then
    echo "[repeat] $stage: $file same $first"
  else
    echo "[repeat] $stage: $file DIFFERS $first $second"
    status=1
  fi
done

# Name the first log line that differs, times and memory left out
if ((status)); then
  filter='elapsed|memory|[0-9]+:[0-9]{2}:[0-9]{2}|[0-9.]+ ?[MG]B|runtime|Runtime| sec|seconds'
  paths='s#(/[A-Za-z0-9._-]+)+/#/#g'
  line=$(diff <(grep -Ev "$filter" "$build/logs/$stage.log" | sed -E "$paths") \
    <(grep -Ev "$filter" "$repeat/logs/$stage.log" | sed -E "$paths") \
    | grep -m2 '^[<>]' | tr '\n' ' ' || true)
  echo "[repeat] $stage: first differing log lines: ${line:-none outside times and paths}"
fi
exit $status
