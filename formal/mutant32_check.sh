#!/usr/bin/env bash
# Equivalence of channel mutant 32

set -u
name=mutant32_check
usage="usage: formal/mutant32_check.sh [BUILD_DIR] [--term EXPRESSION] [--bmc DEPTH]"
work=build/checks/mutant32
term="(entry_die[e][d] || (d == int'(mutant_die) && e == int'(mutant_entry)))"
bmc_depth=""
rtl=rtl
here=formal

fail() {
  echo "$name FAIL: cannot run, $*"
  exit 2
}

# Parse the command line
while [ $# -gt 0 ]; do
  case $1 in
    --term) [ $# -ge 2 ] || fail "$usage"; term=$2; shift 2 ;;
    --bmc) [ $# -ge 2 ] || fail "$usage"; bmc_depth=$2; shift 2 ;;
    -*) fail "unknown option $1; $usage" ;;
    *) work=$1; shift ;;
  esac
done

start=$SECONDS
echo "$name: fcs_channel (RQ_DEPTH 12) against a copy whose die_has_read term is $term, build folder $work"
for file in $rtl/fcs.sv $rtl/fcs_channel.sv $rtl/fcs_issue.sv $here/channel_miter.sv $here/issue_take.sv; do
  [ -f "$file" ] || fail "no file $file"
done

# Check that the top still sizes its channels as the miter does
grep -q "localparam int RQ_DEPTH = 12;" $rtl/fcs.sv || fail "$rtl/fcs.sv no longer sets RQ_DEPTH to 12, as $here/channel_miter.sv does"
for tool in sby yosys yices-smt2 python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# Write the mutated copy
# The copy takes the die and entry of the mutated read as inputs, so one
# proof covers the stuck bit of every entry_die read in die_has_read, and a
# choice that changes from cycle to cycle.
python3 - "$rtl/fcs_channel.sv" "$work/fcs_channel_mutant.sv" "$term" <<'EOF' || fail "the mutated copy could not be written"
import sys
source, target, term = sys.argv[1:]
text = open(source).read()
edits = [
    ("module fcs_channel #(", "module fcs_channel_mutant #("),
    ("  input  logic        rst_n,\n",
     "  input  logic        rst_n,\n  input  logic [2:0]  mutant_die,\n  input  logic [3:0]  mutant_entry,\n"),
    ("die_has_read[d] = die_has_read[d] || (entry_valid[e] && !entry_picked[e] && entry_die[e][d]);",
     f"die_has_read[d] = die_has_read[d] || (entry_valid[e] && !entry_picked[e] && {term});"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"expected one {old.strip()!r} in {source}, found {text.count(old)}")
    text = text.replace(old, new)
open(target, "w").write(text)
EOF

# Write the jobs
root=$(pwd)
cat > "$work/issue.sby" <<EOF
[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read_slang --top issue_take fcs_issue.sv issue_take.sv
prep -top issue_take

[files]
$root/$rtl/fcs_issue.sv
$root/$here/issue_take.sv
EOF

write_miter() {
  local job=$1 mode=$2 depth=$3 lemmas=$4 engine=$5
  cat > "$work/$job.sby" <<EOF
[options]
mode $mode
depth $depth

[engines]
$engine

[script]
read_slang --top channel_miter -G LEMMAS=$lemmas fcs_channel.sv fcs_channel_mutant.sv channel_miter.sv
prep -top channel_miter

[files]
$root/$rtl/fcs_channel.sv
fcs_channel_mutant.sv
$root/$here/channel_miter.sv
EOF
}

# Prove by induction over one cycle, with the lemmas of channel_miter
# The bounded check of the outputs alone runs on abc, which finds a
# difference some ten cycles deep far sooner than yices does.
write_miter reach cover 16 1 "smtbmc yices"
write_miter prove prove 1 1 "smtbmc yices"
[ -z "$bmc_depth" ] || write_miter ports bmc "$bmc_depth" 0 "abc bmc3"

# Run one job and report its verdict
failed=0
run() {
  local job=$1 want=$2 limit=$3 what=$4
  local begun=$SECONDS
  echo "$name: $what ($job)"
  (cd "$work" && timeout "$limit" sby -f "$job.sby" > "$job.log" 2>&1)
  local status
  status=$(sed -n "s/.*DONE (\([A-Z]*\), rc=.*/\1/p" "$work/$job.log" | tail -1)
  [ -n "$status" ] || status="TIMEOUT or ERROR"
  grep -h "failed assertion\|reached cover\|unreached cover" "$work/$job.log" | sed "s/^.*summary: */$name:   /"
  echo "$name:   $status after $((SECONDS - begun)) s, log $work/$job.log"
  [ "$status" = "$want" ] || failed=1
}

run issue PASS 300 "the issue arbiter takes a channel's command only while the channel holds one and is open"
run reach PASS 600 "the owed read that the mutated term keeps can be reached"
run prove PASS 900 "the copies stay in one state and show the same outputs in every cycle after a reset"
[ -z "$bmc_depth" ] || run ports PASS 1500 "the outputs alone agree for $bmc_depth cycles"

if [ $failed -ne 0 ]; then
  echo "$name FAIL after $((SECONDS - start)) s"
  exit 1
fi
echo "$name PASS after $((SECONDS - start)) s"
