#!/bin/sh
set -eu

if [ $# -lt 3 ]; then
  echo "usage: check_model.sh MODEL OUTDIR NAME [CONSTANT=VALUE ...] [--expect MESSAGE]"
  exit 1
fi
model=$1
outdir=$2
name=$3
shift 3
expect=""
mkdir -p "$outdir"
source="$outdir/$name.m"
cp "$model" "$source"

# constant overrides
while [ $# -gt 0 ]; do
  case $1 in
    --expect)
      expect=$2
      shift 2
      ;;
    *=*)
      constant=${1%%=*}
      value=${1#*=}
      grep -q "^  $constant: " "$source" || { echo "FAIL $name: no constant $constant in $model"; exit 1; }
      sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
      shift
      ;;
    *)
      echo "FAIL $name: bad argument $1"
      exit 1
      ;;
  esac
done

# generate, compile, run
command -v rumur > /dev/null || { echo "FAIL $name: rumur is not installed (apt-get install rumur)"; exit 1; }
rumur --deadlock-detection off --threads 2 --output "$outdir/$name.c" "$source"
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread
status=0
timeout 300 "$outdir/$name" --colour off > "$outdir/$name.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  echo "FAIL $name: over 300 s"
  exit 1
fi
summary=$(grep -E "states, [0-9]+ rules fired" "$outdir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
[ -n "$summary" ] || { echo "FAIL $name: no result in $outdir/$name.log"; exit 1; }

# a plain run passes with no error and every cover hit, a changed one fails as expected
if [ -z "$expect" ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$outdir/$name.log"; then
    echo "FAIL $name: $(grep -m1 -E 'failed|violated|Assertion' "$outdir/$name.log" | sed 's/^[[:space:]]*//')"
    exit 1
  fi
  if grep -q "not hit" "$outdir/$name.log"; then
    echo "FAIL $name: $(grep -m1 'not hit' "$outdir/$name.log" | sed 's/^[[:space:]]*//')"
    exit 1
  fi
  echo "PASS $name: $summary"
else
  if [ $status -eq 0 ] || ! grep -q "$expect" "$outdir/$name.log"; then
    echo "FAIL $name: expected \"$expect\""
    exit 1
  fi
  echo "PASS $name: fails as expected with \"$expect\" ($(grep -m1 'Startstate' "$outdir/$name.log" | sed 's/.*c: //; s/ fired.*//'))"
fi
