#!/usr/bin/env bash
# ===========================================================================
# check.sh : eqcheck run of one level's netlist against its RTL
# ===========================================================================
# Settings come from equiv.mk as variables. EXPECT is the exit that passes:
# 0 (equivalent) for a real netlist, 1 (not equivalent) for a changed copy.
set -uo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
EXPECT=${EXPECT:-0}
CHANGE=${CHANGE:-}

fail() {
  echo "equiv $LEVEL: FAIL, $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
[ -d "$HINTS" ] || fail "synthesis kept no hints folder $HINTS"
for file in $FILES $LIBERTY; do
  [ -f "$file" ] || fail "missing input $file"
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$WORK"
[ "$(realpath "$WORK")" = "$WORK" ] || fail "working folder $WORK passes through a symbolic link"
rm -rf "$WORK/in" "$WORK/job.yaml" "$WORK/run.log" "$WORK/eqcheck.log" "$WORK/report.json" "$WORK/result.txt"
mkdir -p "$WORK/in"

# Reference from the RTL, scan outputs removed
library_options=$(for file in $LIBERTY; do printf -- '--lib %s ' "$file"; done)
box_options=$(for box in $BLACKBOXES; do printf -- '--blackbox %s ' "$box"; done)
$GATESYN ref --top "$TOP" $library_options $box_options --remove-port scan_out \
  --threads "$THREADS" -o "$WORK/in/reference.v" --findings "$WORK/in/reference.findings" \
  $FILES > "$WORK/reference.log" 2>&1 || fail "no reference written, see $WORK/reference.log"
if grep -q '^stop' "$WORK/in/reference.findings"; then
  fail "the reference was stopped: $(grep '^stop' "$WORK/in/reference.findings" | head -1)"
fi

# Netlist copy without scan outputs and physical cells
python3 "$tools/netlist_copy.py" "$NETLIST" "$WORK/in/netlist.v" --top "$TOP" --remove-port scan_out \
  ${CHANGE:+--change "$CHANGE"} || fail "no netlist copy"
cp -r "$HINTS" "$WORK/in/hints"

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

quoted_list() {
  local first=1
  for word in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$word"
    first=0
  done
}

sed -e '/^#/d' \
    -e "s|@TOP@|$TOP|g" \
    -e "s|@LIBERTY@|$(quoted_list $LIBERTY)|" \
    -e "s|@CLOCKS@|$(quoted_list $CLOCKS)|" \
    -e "s|@WALL@|$WALL|" \
    -e "s|@THREADS@|$THREADS|" \
    "$tools/job.yaml" > "$WORK/job.yaml"

# Several clocks need the control rule off; glitches and crossings between
# them are then left to timing and the clock-domain check.
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$WORK/job.yaml"
fi

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

start=$(date +%s)
(cd "$WORK" && taskset -c "$CPUS" $EQCHECK --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))

case $status in
  0) meaning="equivalent" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer within the budget" ;;
  3) meaning="the netlist was refused" ;;
  4) meaning="the job, a library or the reference was refused" ;;
  5) meaning="the checker could not run" ;;
  *) meaning="unknown exit" ;;
esac

verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' "$WORK/run.log" | tail -1)
printf '%-10s %s\n%-10s %s\n%-10s %s\n%-10s %s\n%-10s %s\n' \
  level "$LEVEL" netlist "$NETLIST" change "${CHANGE:-none}" exit "$status" seconds "$seconds" \
  > "$WORK/result.txt"

if [ "$status" -ne "$EXPECT" ]; then
  grep -E 'Found difference|diagnosis: points that differ|error' "$WORK/run.log" | head -5 | cut -c1-240
  fail "exit $status ($meaning) after $seconds s, ${verdict:-no verdict line}, see $WORK/run.log"
fi
if [ -n "$CHANGE" ]; then
  echo "equiv $LEVEL: PASS, the copy with one gate changed was rejected, exit $status ($meaning) after $seconds s"
else
  echo "equiv $LEVEL: PASS, exit $status ($meaning) after $seconds s, netlist $NETLIST"
fi
