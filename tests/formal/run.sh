#!/bin/sh
# tests/formal/run.sh: the proofs of tests/formal, each task in a folder of its own under build/formal.
# Each proof's prove task must end in PASS and its stuck task (a check that cannot hold) in FAIL.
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
  proof=$1
  task=$2
  want=$3
  folder=$OUT/${proof}_$task
  rm -rf "$folder"
  (cd "$HERE" && timeout 900 sby -f -d "$folder" "$proof.sby" "$task") > "$OUT/${proof}_$task.log" 2>&1 \
    || fail "$proof $task: sby ended with an error, see $OUT/${proof}_$task.log"
  [ -f "$folder/status" ] || fail "$proof $task: no status, see $OUT/${proof}_$task.log"
  got=$(cut -d' ' -f1 "$folder/status")
  [ "$got" = "$want" ] || fail "$proof $task: $got, expected $want, see $OUT/${proof}_$task.log"
  echo "formal: $proof $task $got as expected ($(grep -o 'Elapsed clock time.*' "$OUT/${proof}_$task.log" | head -1))"
}

run shift_load prove PASS
run shift_load stuck FAIL

# the stuck copy takes the count's stop (all four nibbles 0xF) as never true, so the count passes 0xFFFF;
# its path is fixed in sat_count.sby
REGS=$ROOT/rtl/ddc_regs.sv
STUCK=$ROOT/build/formal/sat_count_stuck_regs.sv
[ -f "$REGS" ] || fail "sat_count: $REGS not found"
mkdir -p "$ROOT/build/formal" || fail "cannot create $ROOT/build/formal"
sed 's/!(&sat_count_full\[4 \* band +: 4\])/1'"'"'b1/' "$REGS" > "$STUCK" || fail "sat_count: cannot write $STUCK"
cmp -s "$REGS" "$STUCK" && fail "sat_count: the stop condition was not found in $REGS"
# the flag copy is sign-off's mutant 101 of the default draw on the release 1.2 ECO levels: the condition of the load of E5's
# third nibble flag (index 6) inverted, in the flag's logic alone; the bench, whose counts stay far below
# 0xE00, cannot tell it from the block
FLAG=$ROOT/build/formal/sat_count_flag_regs.sv
sed 's/^\( *\)\(sat_count_full\[4 \* band + nibble\] <= .*\)$/\1end\n\1if ((4 * band + nibble == 6) ? !count_step[4 * band + nibble] : count_step[4 * band + nibble]) begin\n\1  \2/' \
  "$REGS" > "$FLAG" || fail "sat_count: cannot write $FLAG"
cmp -s "$REGS" "$FLAG" && fail "sat_count: the nibble flag's load was not found in $REGS"
run sat_count prove PASS
run sat_count stuck FAIL
run sat_count flag FAIL

# the deep copy lets cmd_ready count five places
INPUT=$ROOT/rtl/cmd_input.sv
DEEP=$ROOT/build/formal/reply_room_deep_input.sv
sed 's/REPLY_DEPTH = 4;/REPLY_DEPTH = 5;/' "$INPUT" > "$DEEP" || fail "reply_room: cannot write $DEEP"
cmp -s "$INPUT" "$DEEP" && fail "reply_room: the queue depth was not found in $INPUT"
run reply_room prove PASS
run reply_room deep FAIL
echo "formal: PASS"
