#!/bin/sh
# scripts/line_end_gaps.py on small generated layouts: the clean one passes,
# each bad one fails on its own rule and no other, and a missing file, top
# cell or layer stops the script with exit 2.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/line_ends}
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
"$python" "$root/tests/unit/line_ends/make_cases.py" "$out"

expect() {  # case, exit code, rule that must be marked (or -)
  set +e
  "$python" "$root/scripts/line_end_gaps.py" "$out/$1.gds" "${4:-top}" "$out/$1.txt" > "$out/$1.log" 2>&1
  code=$?
  set -e
  if [ "$code" != "$2" ]; then
    echo "FAIL $1: exit $code, expected $2"; cat "$out/$1.log"; exit 1
  fi
  if [ "$3" != "-" ]; then
    marked=$(grep -E '^[^ ]+ [1-9][0-9]* markers, smallest' "$out/$1.log" | cut -d' ' -f1 | sort -u | tr '\n' ' ')
    if [ "$marked" != "$3 " ]; then
      echo "FAIL $1: marked '$marked', expected '$3'"; cat "$out/$1.log"; exit 1
    fi
  fi
  echo "pass $1 (exit $code${3:+, $3})"
}

expect clean 0 -
expect width_M7 1 width/M7
expect width_M6 1 width/M6
expect M2_S4 1 M2.S.4
expect M2_S2 1 M2.S.2
expect M3_S3 1 M3.S.3
expect M3_S5 1 M3.S.5
expect M7_S3 1 M7.S.3
expect M4_S3 1 M4.S.3
expect M4_S3_pad 1 M4.S.3
# a file that isn't there, a top cell that isn't in it, a layer that is empty
expect missing 2 -
expect clean 2 - nosuchcell
"$python" - "$out" <<'PY'
import sys, klayout.db as db
layout = db.Layout(); layout.read(f"{sys.argv[1]}/clean.gds")
layout.clear_layer(layout.find_layer(50, 0)); layout.write(f"{sys.argv[1]}/no_M5.gds")
PY
expect no_M5 2 -
echo "PASS line_end_gaps on 13 generated layouts"
