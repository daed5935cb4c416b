#!/bin/sh
# usage: equivalence.sh FOLDER NETLIST, with DESIGN_NAME, VERILOG_FILES, SLOW_LIB_FILES, SYNTH_STAGES,
# EQUIVALENCE_CLOCKS, EQUIVALENCE_REMOVED (ports) and EQUIVALENCE_CONSTANTS (PORT=VALUE) from the make flow
set -e
folder=$1
netlist=$2

# eqcheck refuses links, and inputs in its own folder
case $folder in
  /*) ;;
  *) echo "equivalence.sh: $folder is no absolute folder" >&2; exit 1 ;;
esac
if [ "$(realpath -m "$folder")" != "$folder" ]; then
  echo "equivalence.sh: $folder passes through a link" >&2
  exit 1
fi
rm -rf "$folder/in" "$folder/job.yaml" "$folder/report.json"
mkdir -p "$folder/in"

# the scan outputs leave both designs
python3 - "$netlist" "$folder/in/netlist.v" $EQUIVALENCE_REMOVED <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in head.group(1).split(',')]
kept = ',\n    '.join(name for name in names if name not in ports)
text = text[:head.start(1)] + kept + text[head.end(1):]
for port in ports:
    text = re.sub(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)' % re.escape(port), r'\1wire\2', text, flags=re.M)
open(target, 'w').write(text)
PY

libs=""
for lib in $SLOW_LIB_FILES; do
  libs="$libs --lib $lib"
done
removed=""
for port in $EQUIVALENCE_REMOVED; do
  removed="$removed --remove-port $port"
done
gatesyn ref --top "$DESIGN_NAME" $libs $removed --findings "$folder/in/ref.findings" \
  -o "$folder/in/ref.v" $VERILOG_FILES
cp -r "$SYNTH_STAGES" "$folder/in/stages"

quoted() {
  printf "'%s', " "$@" | sed 's/, $//'
}
constants=$(printf '%s, ' $EQUIVALENCE_CONSTANTS | sed 's/=/: /g; s/, $//')
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(quoted $SLOW_LIB_FILES)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $EQUIVALENCE_CLOCKS)]
constants: {$constants}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 3600
report_json: report.json
YAML
if [ "$(echo $EQUIVALENCE_CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$folder/job.yaml"
fi

cd "$folder"
eqcheck --config job.yaml
