#!/bin/bash
# equivalence of a level's final netlist with its RTL, in two proofs: the RTL
# against the synthesized netlist, guided by synthesis's stages, and that
# netlist against the final one, register by register
# arguments are the level, the build folder and the threads, and the Makefile
# passes LEC_LIBS, LEC_FILES, LEC_BLACKBOXES and LEC_CLOCKS
set -euo pipefail
level=$1
build=$2
threads=$3

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below, and reads the libraries
# by their real paths, since a relative one counts from that folder
work=$(realpath -m "$build/$level/lec")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $LEC_LIBS; do
  libs+=(--lib "$lib")
done
boxes=()
for box in ${LEC_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done

# the scan outputs are tied low in the RTL and carry the chains in the final
# netlist, so they leave every side
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" -I rtl --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $LEC_FILES > "$work/ref.log" 2>&1
without_scan_out() {
  perl -0pe 's/(module\s+\w+\s*\()([^;]*?)(\);)/my ($a, $b, $c) = ($1, $2, $3); $b =~ s{\s*,\s*scan_out\b}{}; $b =~ s{\bscan_out\s*,\s*}{}; "$a$b$c"/e;
            s/^(\s*)output(\s+\[\d+:0\])?\s+scan_out\s*;/$1wire$2 scan_out;/m' "$1" > "$2"
}
without_scan_out "$build/$level/synth.v" "$work/in/synth.v"
without_scan_out "$build/$level/final.v" "$work/in/final.v"
cp -r "$build/$level/stages" "$work/in/stages"

job() {
  local name=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - [$golden]"
    echo "  - [$candidate]"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(printf "'%s', " $(realpath $LEC_LIBS) | sed 's/, $//')]"
    echo "clock: [$(printf "%s, " ${LEC_CLOCKS:-core_clk} | sed 's/, $//')]"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: $name.json"
    for line in "$@"; do
      echo "$line"
    done
  } > "$work/$name.yaml"
}

# synthesis names some registers after the wires that copy them, so the first
# proof pairs registers by function (mode settled). In the second, the chains
# add readers to registers that drive clock gate enables, which the control
# rule would take for a hazard, although scan_en holds them unread.
# a level with several clocks has its crossings checked by sign-off, so the
# first proof leaves the control rule off there too
several=()
if [ $(echo ${LEC_CLOCKS:-core_clk} | wc -w) -gt 1 ]; then
  several=("control_rule: off")
fi
job synth "'in/ref.v', 'in/ref.v.boxes'" "'in/synth.v', 'in/ref.v.boxes'" \
  "golden_x: free" "coarse_cells: true" "hints: ['in/stages']" "mode: settled" "${several[@]}"
job final "'in/synth.v'" "'in/final.v'" "constants: {scan_en: 0}" "control_rule: off"

cd "$work"
status=0
eqcheck --config synth.yaml > synth.log 2>&1 || status=$?
echo "rtl against synthesis: exit $status"
final_status=0
eqcheck --config final.yaml > final.log 2>&1 || final_status=$?
echo "synthesis against final: exit $final_status"
if [ $status -ne 0 ] || [ $final_status -ne 0 ]; then
  exit 1
fi
