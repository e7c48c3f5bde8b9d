#!/bin/bash
# Usage: tools/equivalence.sh FOLDER TOP NETLIST STAGES 'CLOCKS' 'RESETS' 'BLACK_BOXES' 'LIBS' 'REMOVED_PORTS' RTL...
set -euo pipefail

folder=$1
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
clocks=$5
resets=$6
boxes=$7
libs=$8
removed=$9
shift 9
rtl=("$@")

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# REFERENCE
lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in $boxes; do
  box_options+=(--blackbox "$box")
done
port_options=()
for port in $removed; do
  port_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" "${port_options[@]}" \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "${rtl[@]}" > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }
touch "$folder/in/ref.v.boxes"

# NETLIST COPY
# Fill and tap cells have no function and no Liberty view. The scan outputs
# leave the port list and stay as wires, since the reference lacks them.
awk -v removed="$removed" '
  BEGIN { n = split(removed, list, " "); for (i = 1; i <= n; i++) gone[list[i]] = 1 }
  /^ (FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$/ { next }
  !header_done && $1 in gone { next }
  !header_done && $1 ~ /,$/ && substr($1, 1, length($1) - 1) in gone { next }
  !header_done && $1 ~ /\);$/ && substr($1, 1, length($1) - 2) in gone { sub(/,$/, ");", last); print last; last = ""; next }
  !header_done { if (last != "") print last; last = $0; if ($0 ~ /\);$/) { print last; last = ""; header_done = 1 } ; next }
  $1 == "output" && $NF ~ /;$/ && substr($NF, 1, length($NF) - 1) in gone { $1 = " wire"; print; next }
  { print }
' "$netlist" > "$folder/in/net.v"

cp -r "$stages" "$folder/in/stages"

# JOB
# Where the reference holds x (a read past the end of an array, a case with
# no default), the netlist may take any value there, as the reference tool
# advises; the findings name each such place.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  # Both designs start from their resets, asserted low. Eight ticks cover
  # the longest minimum reset (2.86 ns, under five fclk cycles).
  echo "reset: {$(for reset in $resets; do printf '%s: 0, ' "$reset"; done | sed 's/, $//')}"
  echo "reset_cycles: ${EQUIVALENCE_RESET_CYCLES:-8}"
  # Several asynchronous clocks; glitches and crossings are left unchecked.
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIVALENCE_WALL_S:-1200}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

# PROOF
# Only exit 0 is a pass; 2 is no answer within the budget.
cd "$folder"
status=0
/usr/bin/time -f '%e s %M kB' -o eqcheck.time eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -15 eqcheck.out
echo "equivalence $top: exit $status, $(cat eqcheck.time)"
exit $status
