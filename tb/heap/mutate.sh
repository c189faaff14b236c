#!/bin/bash
# each heap mutant is one sed edit of a copy of the heap RTL, and the bench at capacity 255
# must fail on every one (make -C tb/heap mutants)
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/heap/mutants
threads=${THREADS:-4}
seeds=${SEEDS:-1 2 3}

rm -rf "$work"
mkdir -p "$work"
survivors=0
broken=0

build() {
  sed "s|^rtl/rxa_heap|$1/rtl/rxa_heap|" "$root/tb/heap/files.f" > "$1/files.f"
  (cd "$root" && verilator --binary --timing -j "$threads" --top-module rxa_heap_tb -f "$1/files.f" \
    -Mdir "$1/obj" -o rxa_heap_tb) > "$1/build.log" 2>&1
}

# prints the seed and first error of the first failing seed, or nothing when every seed passes
run() {
  local seed
  local result
  for seed in $seeds; do
    "$1/obj/rxa_heap_tb" +verilator+quiet +verilator+seed+"$seed" > "$1/seed$seed.log" 2>&1
    result=$(grep -v '^- ' "$1/seed$seed.log" | tail -1)
    if [ "$result" != "BENCH PASS" ]; then
      echo "seed $seed: $(grep -m1 -E '^error|^watchdog|%Error' "$1/seed$seed.log" || echo "$result")"
      return
    fi
  done
}

copy() {
  mkdir -p "$1/rtl"
  cp "$root"/rtl/rxa_heap*.sv "$1/rtl/"
}

# mutant NAME FILE LINES EXPRESSION: the expression must change exactly LINES lines of FILE
mutant() {
  local directory=$work/$1
  local changed
  local outcome
  copy "$directory"
  sed -i "$4" "$directory/rtl/$2"
  changed=$(diff "$root/rtl/$2" "$directory/rtl/$2" | grep -c '^>')
  if [ "$changed" != "$3" ]; then
    printf '%-26s pattern changed %s lines of %s, expected %s\n' "$1" "$changed" "$2" "$3"
    broken=1
    return
  fi
  if ! build "$directory"; then
    printf '%-26s does not build (%s)\n' "$1" "$directory/build.log"
    broken=1
    return
  fi
  outcome=$(run "$directory")
  if [ -z "$outcome" ]; then
    printf '%-26s SURVIVED\n' "$1"
    survivors=$((survivors + 1))
  else
    printf '%-26s caught    %s\n' "$1" "$outcome"
  fi
}

# the unchanged copy must pass, or no result below means anything
copy "$work/unchanged"
if ! build "$work/unchanged"; then
  echo "unchanged RTL does not build ($work/unchanged/build.log)"
  exit 1
fi
outcome=$(run "$work/unchanged")
if [ -n "$outcome" ]; then
  echo "unchanged RTL fails the bench, $outcome"
  exit 1
fi
echo "unchanged RTL passes seeds $seeds"

# removal path
mutant root_ahead_select rxa_heap_level.sv 1 \
  's#assign take_right = valid1 && (!valid0 || right_wins);#assign take_right = valid1 \&\& (!valid0 || (right_wins ^ (LEVEL == 0 \&\& ahead_hit)));#'
mutant spare_candidate_dropped rxa_heap_level.sv 2 \
  's#assign pair_value\([01]\) = spare_hit[01] ? spare\[pair_node[01]\] : #assign pair_value\1 = #'
mutant spare_compare_swapped rxa_heap_level.sv 2 \
  '/u_spare_less (/,/);/{s#stage_entry\[45:20\]#SWAP#;s#node_spare\[45:20\]#stage_entry[45:20]#;s#SWAP#node_spare[45:20]#}'
mutant leaf_compare_swapped rxa_heap_tail.sv 2 \
  '/u_leaf_less (/,/);/{s#leaf1\[45:20\]#SWAP#;s#leaf0\[45:20\]#leaf1[45:20]#;s#SWAP#leaf0[45:20]#}'
mutant plain_compare rxa_heap_less.sv 1 \
  's#assign less = difference\[25\];#assign less = left_key < right_key;#'

# macro write merges
mutant upper_merge_dropped rxa_heap_tail.sv 2 \
  's#(spare_hit\([01]\) || upper_merge[01])#(spare_hit\1)#'
mutant leaf_merge_dropped rxa_heap_tail.sv 2 \
  's#assign leaf\([01]\) = leaf_merge[01] ? leaf_written_value : #assign leaf\1 = #'
mutant capture_merge_dropped rxa_heap_tail.sv 1 \
  's#assign node_old = stage_old_written ? upper_written_value : stage_old;#assign node_old = stage_old;#'

# inserts and payload
mutant insert_steer_inverted rxa_heap_level.sv 1 \
  's#assign insert_right = (child_free0#assign insert_right = !(child_free0#'
mutant leaf_payload_bit rxa_heap_tail.sv 1 \
  's#assign leaf_write_data = leaf_value;#assign leaf_write_data = {leaf_value[45:1], leaf_value[1]};#'

# flags and acceptance
mutant ready_gap rxa_heap.sv 1 \
  's#remove_ready <= (occupancy_next != 8.d0);#remove_ready <= (occupancy_next != 8'"'"'d0) \&\& !remove_accept;#'
mutant precedence_dropped rxa_heap.sv 1 \
  's#assign remove_accept = remove_valid && remove_ready && !insert_valid;#assign remove_accept = remove_valid \&\& remove_ready;#'
mutant full_early rxa_heap.sv 1 \
  '/full <= (occupancy_next/s#(HEAP_CAPACITY)#(HEAP_CAPACITY - 1)#'

# survivors 17 and 20 of the sign-off command's draw, which the block's own bench cannot reach: the
# block never offers an insert to a full heap, and a stored key may lie below the true one
mutant full_stuck_low rxa_heap.sv 1 \
  's#full <= (occupancy_next == 8.(HEAP_CAPACITY));#full <= 1'"'"'b0;#'
mutant spare_33_bit_37_low rxa_heap_tail.sv 1 \
  's#stored_spare <= spare_value;#stored_spare <= (i == 33) ? {spare_value[45:38], 1'"'"'b0, spare_value[36:0]} : spare_value;#'

if [ "$broken" -ne 0 ]; then
  echo "MUTANTS FAIL: a mutation did not apply or build"
  exit 1
fi
if [ "$survivors" -ne 0 ]; then
  echo "MUTANTS FAIL: $survivors survived"
  exit 1
fi
echo "MUTANTS PASS: every mutant caught"
