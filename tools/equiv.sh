#!/usr/bin/env bash
# Equivalence of the placed netlist

set -euo pipefail
trap 'echo "equiv: FAIL, the step on line $LINENO of $0 failed"' ERR

netlist=$1
work=$2
stages=$SYNTH_DIR/stages
tools_dir=$(dirname "$0")

# Check the inputs
for path in "$netlist" "$stages/ladder.txt"; do
  if [[ ! -s $path ]]; then
    echo "equiv: FAIL, $path is missing, so rerun synthesis and placement"
    exit 1
  fi
done

# Work in the real path
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the build
# folder is resolved and the inputs go one folder below.
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")
echo "equiv: working in $work"

# Write the reference
# scan_out is tied low in the RTL but carries the chains in the netlist, so it is left out of both.
echo "equiv: reference from $(wc -w <<< "$RTL_FILES") RTL files"
library_options=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  library_options+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${library_options[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/findings.txt" -o "$work/inputs/ref.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || { cat "$work/reference.log"; echo "equiv: FAIL, the reference could not be written"; exit 1; }

# Copy the netlist without scan_out
echo "equiv: netlist $netlist"
python3 "$tools_dir/equiv_netlist.py" --top "$DESIGN" --remove-output scan_out --tie-scan-inputs "$netlist" "$work/inputs/netlist.v"

# Link the synthesis stages as hints
cp -al "$(realpath "$stages")" "$work/inputs/stages" 2>/dev/null || cp -a "$(realpath "$stages")" "$work/inputs/stages"

# Fill in the job
liberty_files=$(for lib in $CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBERTY_FILES@|${liberty_files%, }|" -e "s|@THREADS@|$THREADS|" \
  -e "s|@WALL@|$EQUIV_WALL|" "$tools_dir/equiv.yaml" > "$work/job.yaml"

# Run the check
echo "equiv: eqcheck on $THREADS threads, wall budget $EQUIV_WALL s"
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
  4) meaning="job, library or reference refused" ;;
  *) meaning="the checker could not run" ;;
esac
if [[ $status -eq 0 ]]; then
  echo "equiv: PASS, $netlist equals the RTL ($meaning, $elapsed s)"
else
  echo "equiv: FAIL, $netlist against the RTL: $meaning (exit $status, $elapsed s), see $work/report.json"
  exit 1
fi
