#!/usr/bin/env bash
# usage: scripts/run_bench.sh [RUN...], for example scripts/run_bench.sh workload history
set -euo pipefail

cd "$(dirname "$0")/.."
config=${SIGNOFF_CONFIG:-signoff/flatfish.toml}
work=${BENCH_WORK:-build/tb}
threads=${BENCH_THREADS:-3}
mkdir -p "$work/runs"

# file lists, include folders, runs and the first clock's period
python3 - "$config" "${DESIGN:-}" "$work/kit_cells.sv" > "$work/bench.env" <<'EOF'
import glob, json, re, shlex, sys, tomllib

with open(sys.argv[1], 'rb') as handle:
    config = tomllib.load(handle)
design_path = sys.argv[2] or config['design']
with open(design_path) as handle:
    design = json.load(handle)
bench = design['bench']

def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit('no file matches %s' % pattern)
        files += [m for m in matches if m not in files]
    return files

models = [m for macro in config.get('macro', []) for m in macro.get('model', [])]
sources = expand(models)
for name in expand(design['files'] + bench['files']):
    if name not in sources:
        sources.append(name)

# Sign-off brings its own models of kit cells that the RTL instantiates. The kit's own clock-gate model needs
# timing checks to drive its inputs, so a latch-based model stands in for it here.
cells = set()
for name in sources:
    with open(name) as handle:
        cells |= set(re.findall(r'\b([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\w+\s*\(', handle.read()))
if cells:
    with open(sys.argv[3], 'w') as handle:
        for cell in sorted(cells):
            if not cell.startswith('ICG'):
                sys.exit('no model for kit cell %s' % cell)
            handle.write('module %s (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n'
                         '  logic enable_latched;\n'
                         '  always_latch if (!CLK) enable_latched = ENA | SE;\n'
                         '  assign GCLK = CLK & enable_latched;\n'
                         'endmodule\n' % cell)
    sources.insert(0, sys.argv[3])
includes = ['-I' + folder for folder in dict.fromkeys(design.get('inc', []) + bench.get('inc', []))]
defines = ['-D' + item for item in design.get('defines', []) + bench.get('defines', [])]
print('top=%s' % shlex.quote(bench['top']))
print('sources=(%s)' % ' '.join(shlex.quote(s) for s in sources))
print('options=(%s)' % ' '.join(shlex.quote(s) for s in includes + defines))
print('timescale=%s' % shlex.quote(bench.get('timescale', '1ns/1ps')))
print('period=%s' % design['clocks'][0]['period_ns'])
print('runs=(%s)' % ' '.join(shlex.quote(p) for p in bench['plusargs']))
EOF
source "$work/bench.env"

# a name selects the entry whose +test is exactly that name, so history leaves history_other out
plays() {
  local word
  for word in $1; do
    [ "$word" == "+test=$2" ] && return 0
  done
  return 1
}

# a name that no entry of bench.plusargs matches is played as +test=NAME, such as the long ramp case
for pick in "$@"; do
  listed=0
  for entry in "${runs[@]}"; do
    plays "$entry" "$pick" && listed=1
  done
  if [ $listed -eq 0 ]; then
    if [ ! -d "tests/cases/$pick" ]; then
      echo "no run or case named $pick"
      exit 1
    fi
    runs+=("+test=$pick")
  fi
done

verilator --binary --timing -Wno-fatal -j "$threads" --timescale "$timescale" \
  --top-module "$top" -Mdir "$work/obj" "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 || {
  grep -E '%Error' "$work/build.log" | head -20
  echo "bench build failed, see $work/build.log"
  exit 1
}

failed=0
elapsed() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.2f", now - start }'
}

total_start=$(date +%s.%N)
printf '%-32s %-6s %8s\n' run result seconds
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do
      plays "$entry" "$pick" && wanted=1
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$work/runs/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$work/obj/V$top" $entry "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(elapsed "$start")

  # Verilator closes every run with lines of its own that begin with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=pass
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %-6s %8s\n' "$name" "$result" "$seconds"
done
printf '%-32s %-6s %8s\n' total "" "$(elapsed "$total_start")"
[ $failed -eq 0 ]
