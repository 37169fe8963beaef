#!/bin/sh
# Run one protocol model
#
# usage: run_model.sh MODEL VARIANT OPEN_LAG DEADLOCK_MODE EXPECT BUILD
# EXPECT is "pass", "deadlock" or the text of the assertion that must fail.

set -eu

model=$1
variant=$2
lag=$3
deadlock=$4
expect=$5
build=$6

name=${model}_v${variant}_l${lag}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"

if ! command -v "${RUMUR:-rumur}" >/dev/null 2>&1; then
  echo "FAIL $name: model checker ${RUMUR:-rumur} not found (apt-get install rumur)"
  exit 1
fi

# Set the variant constants in a copy of the model
sed -e "s/^  VARIANT : 0;/  VARIANT : $variant;/" \
    -e "s/^  OPEN_LAG : 0;/  OPEN_LAG : $lag;/" \
    "$here/$model.m" > "$build/$name.m"
if [ "$variant" != 0 ] && ! grep -q "^  VARIANT : $variant;" "$build/$name.m"; then
  echo "FAIL $name: could not set VARIANT in $model.m"
  exit 1
fi

# A counterexample search runs on one thread, so that it finds the same shortest trace every time
threads=${THREADS:-2}
[ "$expect" = pass ] || threads=1

echo "== $model variant $variant open lag $lag: expecting $expect"
"${RUMUR:-rumur}" --quiet --threads "$threads" --deadlock-detection "$deadlock" \
  --output "$build/$name.c" "$build/$name.m"
"${CC:-cc}" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Show one progress line in fifty, keep the whole report
status=0
timeout "${MODEL_TIMEOUT:-300}" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
awk '/states explored/ { if (++n % 50 == 1) print "   " $0; next }
     /cover|states, .* rules fired|Assertion failed|deadlock|No error found/ { print "   " $0 }' \
  "$build/$name.log" | sed 's/\t/ /g'

if [ "$status" = 124 ]; then
  echo "FAIL $name: ran past ${MODEL_TIMEOUT:-300} s"
  exit 1
fi

case $expect in
  pass)
    if [ "$status" = 0 ] && grep -q "No error found" "$build/$name.log"; then
      echo "PASS $name: no error"
      exit 0
    fi
    echo "FAIL $name: expected no error, see $build/$name.log"
    exit 1
    ;;
  *)
    if [ "$status" != 0 ] && grep -q "$expect" "$build/$name.log"; then
      echo "PASS $name: counterexample found ($expect)"
      awk '/^Rule "/ { sub(/ fired\.$/, ""); print "     " $0 }' "$build/$name.log"
      exit 0
    fi
    echo "FAIL $name: expected \"$expect\", see $build/$name.log"
    exit 1
    ;;
esac
