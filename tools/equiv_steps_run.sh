#!/bin/bash
set -u
if [ $# -lt 5 ]; then
  echo "usage: $0 REFERENCE IMPLEMENTATION FOLDER THREADS WALL_S [JOB_LINE..]"
  exit 5
fi
reference=$1
implementation=$2
folder=$3
threads=$4
wall=$5
shift 5

for file in "$reference" "$implementation"; do
  if [ ! -s "$file" ]; then
    echo "equiv step: $file is missing or empty"
    exit 5
  fi
done
if [ -z "${LIBERTY_FILES:-}" ]; then
  echo "equiv step: LIBERTY_FILES is not set"
  exit 5
fi

rm -rf "$folder"
mkdir -p "$folder/in"

# scan_out is taken off both sides, because stitching drives the outputs that
# were tied low before it
strip_scan_out() {
  sed -e '/^module/,/);/{/^ *scan_out,$/d;s/, *scan_out);/);/}' \
    -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' "$1" > "$2"
  if grep -q 'output .*scan_out' "$2" || sed -n '/^module/,/);/p' "$2" | grep -qw scan_out; then
    echo "equiv step: scan_out could not be taken off $1"
    exit 5
  fi
}
strip_scan_out "$reference" "$folder/in/ref.from"
strip_scan_out "$implementation" "$folder/in/net.from"

# scan flops stay unstitched from the swap to the stitch stage, and the checker
# refuses their open SI pins; they are tied low, which scan_en held at 0 hides
tie_open_si() {
  awk -f "$(dirname "$0")/../scripts/tie_open_si.awk" "$1" 2> "$folder/$(basename "$2").tied" > "$2" || exit 5
  rm "$1"
  echo "equiv step: $(cat "$folder/$(basename "$2").tied") open SI pins tied low in $(basename "$2")"
}
tie_open_si "$folder/in/ref.from" "$folder/in/ref.v"
tie_open_si "$folder/in/net.from" "$folder/in/net.v"

libraries=$(echo $LIBERTY_FILES | sed 's/ /, /g')
{
  echo "input_paths: ['in/ref.v', 'in/net.v']"
  echo "verilog_design1_top: 'htf_sector'"
  echo "verilog_design2_top: 'htf_sector'"
  echo "liberty_files: [$libraries]"
  echo "clock: [clk, axi_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  for line in "$@"; do
    echo "$line"
  done
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'equiv.json'"
  echo "log_file: 'equiv.log'"
} > "$folder/job.yaml"

# the exit code is the checker's own: 0 equivalent, 1 a difference, 2 no answer
cd "$(realpath "$folder")" || exit 5
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?

# a run once ended with exit 0 and an empty output while its report said no
# answer, so the report's verdict must agree before a pass stands
verdict=$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["exit_code"], report["verdict"])' equiv.json 2>/dev/null)
if [ -z "$verdict" ]; then
  echo "equiv step: the report equiv.json is missing or unreadable"
  [ $status -eq 0 ] && status=5
elif [ "${verdict%% *}" != "$status" ]; then
  echo "equiv step: exit $status but the report says $verdict"
  [ "${verdict%% *}" -ne 0 ] && status=${verdict%% *}
  [ $status -eq 0 ] && status=5
fi
if [ $status -eq 0 ] && [ "$verdict" != "0 EQUIVALENT" ]; then
  status=5
fi
echo "exit $status wall $(( $(date +%s) - start )) s" > result.txt
tail -3 eqcheck.out
cat result.txt
exit $status
