#!/bin/bash
# Usage: tools/equivalence.sh FOLDER TOP NETLIST STAGES 'CLOCKS' 'RESETS' 'BLACK_BOXES' 'LIBS' 'REMOVED_PORTS'
#   'BOX_INPUTS' RTL...
# BOX_INPUTS holds INSTANCE/PIN[BIT]=NET for each black box input that the
# netlist copy takes from NET instead.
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
box_inputs=${10}
shift 10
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

# A top's scan chains end in the partitions' scan inputs, which the RTL ties
# to its own scan inputs. The copy gives those pins the RTL's nets: the
# partition's RTL does not read them, and its proof with scan_en at 0 leaves
# them free.
if [ -n "$box_inputs" ]; then
  python3 - "$folder/in/net.v" $box_inputs <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
for spec in sys.argv[2:]:
    pin, net = spec.split("=", 1)
    instance, pin = pin.split("/", 1)
    name, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
    start = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"box input {spec}: no instance {instance}")
    end = text.index(";", start.end())
    found = re.compile(r"\.\s*" + re.escape(name) + r"\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)").search(text, start.end(), end)
    if not found:
        sys.exit(f"box input {spec}: no pin {name} on {instance}")
    # Split the bits as written, since an escaped name ends at white space.
    wired = found.group(1)
    bus = wired.startswith("{")
    nets = wired[1:-1].split(",") if bus else [wired]
    index = 0 if bit is None else len(nets) - 1 - int(bit)
    if index < 0 or (bit is None and len(nets) != 1):
        sys.exit(f"box input {spec}: pin {name} has {len(nets)} bits")
    nets[index] = f" {net} "
    wired = "{" + ",".join(nets) + "}" if bus else nets[0]
    text = text[:found.start(1)] + wired + text[found.end(1):]
open(path, "w").write(text)
print(f"box inputs rewired: {len(sys.argv) - 2}")
EOF
fi

cp -r "$stages" "$folder/in/stages"

# The synthesis stages instance the black boxes without declaring them, so
# eqcheck left the whole ladder out ("defined nowhere") and searched without
# hints. Each stage copy gets the boxes' declarations that gatesyn ref wrote.
if [ -n "$boxes" ]; then
  grep -q '^module' "$folder/in/ref.v.boxes" \
    || { echo "equivalence $top: no black box declared in ref.v.boxes"; exit 1; }
  awk -F'\t' '$1 == "stage" { print $3 }' "$folder/in/stages/ladder.txt" | while read -r stage; do
    cat "$folder/in/ref.v.boxes" >> "$folder/in/stages/$stage"
  done
fi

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
if [ "$status" -eq 1 ]; then
  python3 -c 'import json, sys; print(*(d["golden"] for d in json.load(open(sys.argv[1]))["comparison"]["differences"]))' \
    report.json | sed "s/^/equivalence $top: differs at /" || true
fi
echo "equivalence $top: exit $status, $(tail -1 eqcheck.time)"
exit $status
