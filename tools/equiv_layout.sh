#!/usr/bin/env bash
# Equivalence of the finished netlist to the placed one

set -euo pipefail
trap 'echo "equiv: FAIL, the step on line $LINENO of $0 failed"' ERR

placed=$1
netlist=$2
work=$3
tools_dir=$(dirname "$0")

# Check the inputs
for path in "$placed" "$netlist"; do
  if [[ ! -s $path ]]; then
    echo "equiv: FAIL, $path is missing, so rerun the layout"
    exit 1
  fi
done

# Work in the real path
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")
echo "equiv: working in $work"

# Copy both netlists without scan_out
python3 "$tools_dir/equiv_netlist.py" --top "$DESIGN" --remove-output scan_out --tie-scan-inputs "$placed" "$work/inputs/placed.v"
python3 "$tools_dir/equiv_netlist.py" --top "$DESIGN" --remove-output scan_out "$netlist" "$work/inputs/netlist.v"

# Fill in the job
liberty_files=$(for lib in $CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBERTY_FILES@|${liberty_files%, }|" -e "s|@THREADS@|$THREADS|" \
  -e "s|@WALL@|$EQUIV_WALL|" "$tools_dir/equiv_layout.yaml" > "$work/job.yaml"

# Run the check
echo "equiv: eqcheck of $netlist against $placed on $THREADS threads, wall budget $EQUIV_WALL s"
start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml) 2>&1 | tee "$work/eqcheck.out" || status=$?
elapsed=$((SECONDS - start))

# Report the verdict
# Only exit 0 is a proof. A real difference can also end as 2, no answer.
case $status in
  0) meaning="equivalent" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="netlist refused" ;;
  4) meaning="job, library or golden refused" ;;
  *) meaning="the checker could not run" ;;
esac
if [[ $status -eq 0 ]]; then
  echo "equiv: PASS, $netlist equals $placed ($meaning, $elapsed s)"
else
  echo "equiv: FAIL, $netlist against $placed: $meaning (exit $status, $elapsed s), see $work/report.json"
  exit 1
fi
