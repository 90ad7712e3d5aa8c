#!/bin/sh
# each mutant breaks one rule of a model and counts as caught only when the
# verifier fails with the expected message
set -eu

build=$1
rumur=$2
compile=$3
threads=$4
failures=0

mutant() {
    name=$1
    source=$2
    edit=$3
    expected=$4

    sed "$edit" "$build/$source.m" > "$build/mutant_$name.m"
    if cmp -s "$build/$source.m" "$build/mutant_$name.m"; then
        echo "mutant $name: the edit matched nothing"
        failures=$((failures + 1))
        return
    fi
    "$rumur" --threads "$threads" --deadlock-detection stuck --output "$build/mutant_$name.c" "$build/mutant_$name.m"
    $compile -o "$build/mutant_$name" "$build/mutant_$name.c" -lpthread
    if "$build/mutant_$name" > "$build/mutant_$name.log" 2>&1; then
        echo "mutant $name: passed, expected a failure"
        failures=$((failures + 1))
    elif grep -q "$expected" "$build/mutant_$name.log"; then
        echo "mutant $name: failed as expected"
    else
        echo "mutant $name: failed without '$expected'"
        failures=$((failures + 1))
    fi
}

# alignment
mutant skew_half_metaframe alignment \
    's/^  SKEW: 2;/  SKEW: 3;/; s/^  LANES: 3;/  LANES: 2;/' \
    "every lane's row 0 is the same stream row"
mutant arm_at_diagnostic alignment \
    's/      elsif position = HALF then/      elsif position = HALF | position = LENGTH - 1 then/; s/^  LANES: 3;/  LANES: 2;/' \
    "every lane's row 0 is the same stream row"
mutant no_row_limit alignment \
    's/  if lanes\[l\].ahead = DEPTH then/  if false then/; s/^  LANES: 3;/  LANES: 2;/' \
    "a lane writes a row that is still unread"
mutant no_write_count alignment \
    's/    lanes\[l\].count := (lanes\[l\].count + 1) % COUNTS;/    lanes[l].count := lanes[l].count;/; s/^  LANES: 3;/  LANES: 2;/' \
    "a lost or added word is found at the next sync"
mutant never_aligned alignment_no_faults \
    's/            lanes\[other\].phase := waiting;/            lanes[other].phase := idle;/' \
    "the link comes up or raises an error"

# unstripe
mutant slot_counts_queue unstripe \
    's/^  BUFFER_ONLY: true;/  BUFFER_ONLY: false;/' \
    "a payload slot finds its word in the payload buffer"
mutant no_credit_check unstripe \
    's/      if !stop & unread\[word_lane\] > 0 & credits\[word_target\] > 0 then/      if !stop \& unread[word_lane] > 0 then/' \
    "integer overflow"
mutant target_by_one unstripe \
    's/      target := (target + group.count) % TX_LANES;/      target := (target + 1) % TX_LANES;/' \
    "word i goes to transmit lane i mod M"
mutant credit_never_returned unstripe \
    's/      returned\[j\] := pops\[j\] = 1;/      returned[j] := false;/; /^invariant/,/^  end;/d' \
    "the pointer reads again or the deskew buffers are empty"

if [ "$failures" -ne 0 ]; then
    echo "$failures mutant checks failed"
    exit 1
fi
echo "every mutant was caught"
