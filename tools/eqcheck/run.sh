#!/bin/bash
set -euo pipefail

top=$1
netlist=$2
work=$3
stages=$4
blackboxes=$5
clocks=$6
shift 6
rtl=("$@")

# INPUTS
# eqcheck takes its inputs from a folder below the one it runs in, and no path through a link.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work"
mkdir -p "$work/in"
lib_options=()
for library in $SYNTH_LIBS; do
  lib_options+=(--lib "$library")
done
box_options=()
for module in $blackboxes; do
  box_options+=(--blackbox "$module")
done

# Scan outputs are stitched after synthesis, so they are compared on neither side.
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl[@]}" \
  > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; exit 1; }
"$(dirname "$0")/remove_ports.py" "$netlist" "$work/in/netlist.v" "$top" scan_out
cp -r "$stages" "$work/in/stages"

# An x, an undriven net or a full or parallel case in the RTL leaves its value free.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# With two clocks the glitch and crossing rules are off, so crossings rest on the sign-off check.
control_rule=
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  control_rule="control_rule: off"
fi

liberty=$(printf "'%s', " $SYNTH_LIBS)
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@THREADS@|${SYNTH_THREADS:-4}|" -e "s|@BUDGET@|${EQCHECK_TIMEOUT:-7200}|" \
    "$(dirname "$0")/job.yaml.in" > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass. A time-out or an undecided point is a failure.
cd "$work"
status=0
timeout $(( ${EQCHECK_TIMEOUT:-7200} + 300 )) eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck of $top ended with exit $status: not proved" >&2
  exit 1
fi
echo "eqcheck of $top: equivalent"
