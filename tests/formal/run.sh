#!/bin/sh
# tests/formal/run.sh: the proofs of tests/formal, each task in a folder of its own under build/formal.
# shift_load prove must end in PASS; shift_load stuck (a check that cannot hold) must end in FAIL.
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/formal
OUT=${OUT:-$ROOT/build/formal}

fail() {
  echo "formal: FAIL $1"
  exit 1
}

command -v sby >/dev/null || fail "sby not found"
command -v yosys-abc >/dev/null || fail "yosys-abc not found"
mkdir -p "$OUT" || fail "cannot create $OUT"

run() {
  task=$1
  want=$2
  folder=$OUT/shift_load_$task
  rm -rf "$folder"
  (cd "$HERE" && timeout 900 sby -f -d "$folder" shift_load.sby "$task") > "$OUT/shift_load_$task.log" 2>&1 \
    || fail "shift_load $task: sby ended with an error, see $OUT/shift_load_$task.log"
  [ -f "$folder/status" ] || fail "shift_load $task: no status, see $OUT/shift_load_$task.log"
  got=$(cut -d' ' -f1 "$folder/status")
  [ "$got" = "$want" ] || fail "shift_load $task: $got, expected $want, see $OUT/shift_load_$task.log"
  echo "formal: shift_load $task $got as expected ($(grep -o 'Elapsed clock time.*' "$OUT/shift_load_$task.log" | head -1))"
}

run prove PASS
run stuck FAIL
echo "formal: PASS"
