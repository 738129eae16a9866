#!/usr/bin/env bash
# proves EQ_NETLIST equal to the RTL; passes only on the checker's exit 0
set -euo pipefail

work=$(realpath -m "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# reference without the scan outputs, which the netlist drives once chains are stitched
libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$lib")
done
removed=()
for port in $EQ_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$EQ_TOP" "${libs[@]}" "${removed[@]}" --threads "$EQ_THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_FILES
python3 scripts/strip_outputs.py --top "$EQ_TOP" "$EQ_NETLIST" $EQ_REMOVE_PORTS > "$work/in/net.v"
cp -r "$(realpath "$EQ_STAGES")" "$work/in/stages"

quoted=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@CLOCKS@|$EQ_CLOCKS|" \
  -e "s|@CONSTANTS@|$EQ_CONSTANTS|" -e "s|@THREADS@|$EQ_THREADS|" tools/eqcheck_job.yaml > "$work/job.yaml"

# the checker refuses paths through links and inputs beside the job, so it runs in the real folder
cd "$work"
status=0
timeout 4000 eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -20 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence of $EQ_TOP FAILED (exit $status)"
  exit 1
fi
echo "equivalence of $EQ_TOP passed"
