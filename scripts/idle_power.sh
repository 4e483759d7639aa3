#!/usr/bin/env bash
# Idle against full-load standard-cell power

set -u
name=idle_power
limit_pct=15
usage="usage: scripts/idle_power.sh NETLIST.v DATABASE.odb [--spef FILE] [--sdc FILE] [--design design.json]"
work=${IDLE_POWER_WORK:-build/checks/power}
model_dir=${FCS_MODELS:-tb/models}
period_ns=1.176
scope=power_harness/bench/dut

fail() {
  echo "$name FAIL: cannot run, $*"
  exit 2
}

# Parse the command line
netlist=""
database=""
spef=""
sdc=constraints/fcs_func.sdc
design=design.json
while [ $# -gt 0 ]; do
  case $1 in
    --spef) spef=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    -*) fail "unknown option $1; $usage" ;;
    *) if [ -z "$netlist" ]; then netlist=$1; elif [ -z "$database" ]; then database=$1; else fail "$usage"; fi; shift ;;
  esac
done
[ -n "$netlist" ] && [ -n "$database" ] || fail "$usage"

echo "$name: standard-cell power, idle run against workload run, limit $limit_pct%"
echo "$name: netlist $netlist, database $database, SDC $sdc, SPEF ${spef:-none}"
for file in "$netlist" "$database" "$sdc" "$design"; do
  [ -f "$file" ] || fail "no file $file"
done
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in verilator openroad python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot make $work"

# Read the bench from the design description
mapfile -t bench < <(python3 - "$design" <<'EOF'
import json, os, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
if bench.get("top") != "fcs_tb":
    sys.exit(f"bench top is {bench.get('top')!r}, the harness expects fcs_tb")
print(f"--timescale {bench.get('timescale') or '1ns/1ps'}")
for folder in bench.get("inc") or []:
    print(f"-I{folder}")
defines = bench.get("defines") or {}
for key, value in (defines.items() if isinstance(defines, dict) else [(d, None) for d in defines]):
    print(f"-D{key}" if value is None else f"-D{key}={value}")
for item in bench.get("files") or []:
    if not os.path.isfile(item):
        sys.exit(f"missing bench file {item}")
    print(item)
EOF
)
[ ${#bench[@]} -gt 1 ] || fail "cannot read the bench from $design"
read -r -a timescale <<< "${bench[0]}"
bench=("${bench[@]:1}")
echo "$name: bench files: ${bench[*]}"

# Macro models and the kit's cell models
models=()
if [ -d "$model_dir" ]; then
  while IFS= read -r file; do models+=("$file"); done < <(find "$model_dir" -maxdepth 1 \( -name '*.sv' -o -name '*.v' \) | sort)
fi
echo "$name: macro models: ${models[*]:-none}"
python3 scripts/asap7_cell_models.py --verilator "$work/asap7_cells.v" || fail "cannot write the cell models"

# Build the netlist under the bench
echo "$name: building the gate-level bench with Verilator"
if ! verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --build-jobs 4 --output-split 20000 --output-split-cfuncs 2000 \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 "${timescale[@]}" \
    --top-module power_harness -Mdir "$work/obj" -o power_sim \
    "$netlist" "${models[@]}" "$work/asap7_cells.v" "${bench[@]}" tb/power_harness.sv \
    > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -20
  fail "Verilator could not build the bench (log $work/build.log)"
fi

# Run the workload and the idle case, each dumping its own window. A run that
# prints FIGURE NAME_window_start_ns and _end_ns runs again to dump just that
# window, which the same seed repeats exactly.
for run in workload idle; do
  echo "$name: simulating +test=$run"
  rm -f "$work/$run.vcd"
  simulate() {
    timeout 1800 "$work/obj/power_sim" +test=$run +verilator+rand+reset+2 +verilator+seed+1 \
      +power_vcd="$work/$run.vcd" "$@" +period_ns=$period_ns > "$work/$run.log" 2>&1
  }
  simulate
  status=$?
  grep -E "^power_harness|BENCH" "$work/$run.log"
  [ $status -eq 0 ] || fail "the $run run ended with status $status (log $work/$run.log)"
  grep -q "BENCH FAIL" "$work/$run.log" && fail "the $run run reported BENCH FAIL"
  grep -q "BENCH PASS" "$work/$run.log" || fail "the $run run did not report BENCH PASS"
  start=$(sed -n 's/^FIGURE [a-z_]*window_start_ns \([0-9.]*\)$/\1/p' "$work/$run.log" | head -1)
  end=$(sed -n 's/^FIGURE [a-z_]*window_end_ns \([0-9.]*\)$/\1/p' "$work/$run.log" | head -1)
  if [ -n "$start" ] && [ -n "$end" ]; then
    echo "$name: the bench measures the $run run from $start to $end ns, dumping that window"
    cp "$work/$run.log" "$work/$run.full.log"
    simulate +power_from_ns=$start +power_to_ns=$end
    status=$?
    grep -E "^power_harness" "$work/$run.log"
    [ $status -eq 0 ] || fail "the windowed $run run ended with status $status (log $work/$run.log)"
  fi
  [ -s "$work/$run.vcd" ] || fail "the $run run wrote no activity"
done

# Report power on the routed database for each window
cat > "$work/power.tcl" <<'EOF'
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $::env(POWER_DB)
set libs {}
foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT SLVT RVT} {
    set base $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_${stamp}.lib
    lappend libs [expr {[file exists $base] ? $base : "$base.gz"}]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend libs $lib_dir/[[$inst getMaster] getName].lib
  }
}
foreach lib [lsort -unique $libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "note: no SPEF given, parasitics estimated from placement"
}
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"
report_power -digits 5
EOF

declare -A cell_power
for run in workload idle; do
  echo "$name: report_power at TT on the $run window"
  POWER_DB=$database POWER_SDC=$sdc POWER_SPEF=$spef POWER_SCOPE=$scope POWER_VCD="$work/$run.vcd" \
    timeout 1800 openroad -no_init -no_splash -threads 4 -exit "$work/power.tcl" > "$work/$run.power.log" 2>&1
  status=$?
  grep -E "^(Group|Sequential|Combinational|Clock|Macro|Pad|Total)|note:|Error" "$work/$run.power.log"
  [ $status -eq 0 ] || fail "report_power for $run ended with status $status (log $work/$run.power.log)"

  # The window must annotate nearly every pin, or the scope is wrong
  coverage=$(awk '/^ANNOTATION BEGIN/ {inside = 1; next} /^ANNOTATION END/ {inside = 0}
    inside && NF == 2 && $2 ~ /^[0-9]+$/ {all += $2; if ($1 == "vcd") vcd = $2}
    END {if (all == 0) exit 1; printf "%.1f", 100 * vcd / all}' "$work/$run.power.log") \
    || fail "no activity annotation report in $work/$run.power.log"
  echo "$name: $run window annotates $coverage% of the pins from the VCD"
  python3 -c "import sys; sys.exit(float(sys.argv[1]) < 95)" "$coverage" \
    || fail "only $coverage% of the pins have activity from the $run window (scope $scope)"
  value=$(awk '$1 == "Total" && NF >= 5 {total = $5} $1 == "Macro" && NF >= 5 {macro = $5} $1 == "Pad" && NF >= 5 {pad = $5}
    END {if (total == "" || macro == "" || pad == "") exit 1; printf "%.6e", total - macro - pad}' "$work/$run.power.log") \
    || fail "no power table in $work/$run.power.log"
  cell_power[$run]=$value
  echo "$name: $run standard-cell power $value W (macros and pads excluded)"
done

ratio=$(python3 -c "import sys; w, i = float(sys.argv[1]), float(sys.argv[2]); print(f'{100 * i / w:.2f}' if w > 0 else 'nan')" \
  "${cell_power[workload]}" "${cell_power[idle]}")
[ "$ratio" != "nan" ] || fail "workload power is zero"
if python3 -c "import sys; sys.exit(0 if float(sys.argv[1]) <= float(sys.argv[2]) else 1)" "$ratio" "$limit_pct"; then
  echo "$name PASS: idle is $ratio% of workload standard-cell power (limit $limit_pct%)"
  exit 0
fi
echo "$name FAIL: idle is $ratio% of workload standard-cell power (limit $limit_pct%)"
exit 1
