#!/usr/bin/env bash
# equiv.sh LEVEL NETLIST WORK_DIR SDC SOURCES..
set -euo pipefail

level=$1
netlist=$2
work=$3
sdc=$4
shift 4
sources=("$@")
tools=$(cd "$(dirname "$0")" && pwd)
threads=${EQUIV_THREADS:-2}
budget=${EQUIV_BUDGET_S:-1800}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "equiv $level: FAIL, $1"
  exit 1
}

# the checker refuses paths through symbolic links, and inputs in its own folder
work=$(realpath -m "$work")
inputs=$work/in

# the work folder is cleared, so it must be a level's folder inside an equiv build folder
if [ "$(basename "$work")" != "$level" ] || [[ "$work" != */equiv/* ]]; then
  fail "work folder $work is not a folder $level under equiv/"
fi

if [ ! -s "$netlist" ]; then
  fail "no netlist $netlist"
fi
rm -rf "$work"
mkdir -p "$inputs"

# slow corner cells as synthesis reads them, then the macros and hardened blocks
libraries=()
for vt in LVT SLVT RVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
for library in ${HARD_LIBS:-}; do
  libraries+=("$library")
done
options=()
for index in "${!libraries[@]}"; do
  libraries[index]=$(realpath -e "${libraries[index]}") || fail "no library ${libraries[index]}"
  options+=(--lib "${libraries[index]}")
done
for box in ${HARD_MACROS:-}; do
  options+=(--blackbox "$box")
done

# reference, without the scan outputs that the layout drives
gatesyn ref --top "$level" "${options[@]}" --remove-port scan_out --findings "$inputs/ref.findings" \
  -o "$inputs/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || fail "no reference (log $work/ref.log)"

# the flow's synthesis again, keeping its inner stages as hints
EQUIV_THREADS=$threads gatesyn "$tools/equiv_synth.tcl" "$level" "$inputs/synth" "$sdc" "${sources[@]}" \
  > "$work/synth.log" 2>&1 || fail "no synthesis stages (log $work/synth.log)"

# netlist copy without the scan outputs, and with the blocks' scan inputs tied as in the source
ties=()
for box in ${HARD_MACROS:-}; do
  ties+=(--tie-pin "$box/scan_in")
done
python3 "$tools/equiv_netlist.py" "$netlist" "$inputs/net.v" --top "$level" --remove-port scan_out "${ties[@]}" \
  > "$work/netlist.log" || fail "no netlist copy"

# the job, from this level's template
list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBRARIES@|${list%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$tools/equiv_$level.yaml" > "$work/job.yaml"

start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -o "Verdict: .*" "$work/run.log" 2>/dev/null | tail -n 1 || true)
echo "equiv $level: exit $status after $((SECONDS - start)) s, ${verdict:-no verdict} (log $work/eqcheck.log)"
if [ "$status" -ne 0 ]; then
  echo "equiv $level: FAIL"
  exit 1
fi
echo "equiv $level: PASS"
