#!/bin/sh
# usage: netlist_equivalence.sh FOLDER GOLDEN NETLIST, with DESIGN_NAME, SLOW_LIB_FILES, SLOW_MACRO_LIB_FILES,
# NUM_CORES, EQUIVALENCE_CLOCKS, EQUIVALENCE_REMOVED (ports) and EQUIVALENCE_CONSTANTS (PORT=VALUE) from the make flow
# two netlists of the same libraries, register by register, with registers paired by name
set -e
folder=$1
golden=$2
netlist=$3

# eqcheck refuses links, and inputs in its own folder
case $folder in
  /*) ;;
  *) echo "netlist_equivalence.sh: $folder is no absolute folder" >&2; exit 1 ;;
esac
if [ "$(realpath -m "$folder")" != "$folder" ]; then
  echo "netlist_equivalence.sh: $folder passes through a link" >&2
  exit 1
fi
rm -rf "$folder/in" "$folder/job.yaml" "$folder/report.json"
mkdir -p "$folder/in"

# the scan outputs leave both netlists
for pair in "$golden:golden" "$netlist:netlist"; do
  python3 - "${pair%:*}" "$folder/in/${pair##*:}.v" $EQUIVALENCE_REMOVED <<'PY'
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
done

quoted() {
  for word in "$@"; do
    printf "'%s', " "$(realpath "$word")"
  done | sed 's/, $//'
}
names() {
  printf "'%s', " "$@" | sed 's/, $//'
}
constants=$(printf '%s, ' $EQUIVALENCE_CONSTANTS | sed 's/=/: /g; s/, $//')
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/golden.v']
  - ['in/netlist.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(quoted $SLOW_LIB_FILES $SLOW_MACRO_LIB_FILES)]
registers: paired
clock: [$(names $EQUIVALENCE_CLOCKS)]
constants: {$constants}
threads: $NUM_CORES
budget_wall_s: 3600
max_reported_differences: 64
report_json: report.json
YAML
if [ "$(echo $EQUIVALENCE_CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$folder/job.yaml"
fi

cd "$folder"
eqcheck --config job.yaml
