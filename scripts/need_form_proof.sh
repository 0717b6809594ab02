#!/bin/bash
# Release 1.5's need of free cycles in bank_schedule, in its present form against its first form:
# the RTL patch of release 1.5 as commit FIRST holds it, after the patches of releases 1.3 and 1.4.
# The two modules are proved equal register by register (equal next states and outputs from the
# same registers), with Yosys's equivalence commands. With MUTATE set, one free cycle is dropped
# from the present form's need without a dispatch, and the proof must fail.
#
#   scripts/need_form_proof.sh OUT_DIR FIRST_COMMIT [MUTATE]
#
# Prints NEED FORM PASS or NEED FORM FAIL as its last line, and exits 0 only on a pass.
set -uo pipefail
out=$1
first=$2
mutate=${3:-}

fail() { echo "NEED FORM FAIL: $*"; exit 1; }

rm -rf "$out"
mkdir -p "$out/first" "$out/now" || fail "cannot make $out"
for form in first now; do
  cp -r rtl "$out/$form/" || fail "cannot copy rtl/"
  for patch in eco/rtl.patch eco/rtl_1.4.patch; do
    patch -s -p1 -d "$out/$form" --no-backup-if-mismatch < "$patch" || fail "$patch does not apply"
  done
done
git show "$first:eco/rtl_1.5.patch" > "$out/first.patch" || fail "no eco/rtl_1.5.patch at $first"
patch -s -p1 -d "$out/first" --no-backup-if-mismatch < "$out/first.patch" || fail "the patch of $first does not apply"
patch -s -p1 -d "$out/now" --no-backup-if-mismatch < eco/rtl_1.5.patch || fail "eco/rtl_1.5.patch does not apply"

first_sv=$out/first/rtl/bank_schedule.sv
now_sv=$out/now/rtl/bank_schedule.sv
cmp -s "$first_sv" "$now_sv" && fail "the two forms are the same text, so the proof would show nothing"

if [ -n "$mutate" ]; then
  line="    need_no_dispatch = work > 5'(stage_free) + 5'd1 ? work - 5'(stage_free) - 5'd1 : '0;"
  [ "$(grep -cxF "$line" "$now_sv")" -eq 1 ] || fail "the line to mutate is not in $now_sv once"
  sed -i "s/work - 5'(stage_free) - 5'd1 : '0;/work - 5'(stage_free) : '0;/" "$now_sv"
  grep -qxF "$line" "$now_sv" && fail "the mutation changed nothing"
  echo "need form: mutated, one free cycle less taken from the need without a dispatch"
fi

sed 's/^module bank_schedule\b/module need_first/' "$first_sv" > "$out/need_first.sv"
sed 's/^module bank_schedule\b/module need_now/' "$now_sv" > "$out/need_now.sv"
grep -q '^module need_first' "$out/need_first.sv" || fail "no module bank_schedule in the first form"
grep -q '^module need_now' "$out/need_now.sv" || fail "no module bank_schedule in the present form"

cat > "$out/proof.ys" <<EOF
read_slang $out/now/rtl/dir_pkg.sv $out/need_first.sv $out/need_now.sv --top need_first --top need_now
proc
opt_clean
equiv_make need_first need_now equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status -assert
EOF
TMPDIR=/tmp timeout 600 yosys -l "$out/proof.log" -q "$out/proof.ys" > /dev/null 2>&1
status=$?
summary=$(grep -E '^Found [0-9]+ [$]equiv cells in equiv:' "$out/proof.log" | tail -1)
counts=$(grep -E 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$out/proof.log" | tail -1 | sed 's/^ *//')
[ -n "$summary" ] && [ -n "$counts" ] || fail "the proof printed no count of equivalence points (exit $status, $out/proof.log)"
echo "need form: $summary $counts"
[ $status -eq 0 ] || fail "the forms differ, or the proof did not end (exit $status, $out/proof.log)"
grep -qE 'proven and 0 are unproven' <<< "$counts" && grep -q 'Equivalence successfully proven!' "$out/proof.log" \
  || fail "the proof passed without saying that every point is proven ($out/proof.log)"
echo "NEED FORM PASS"
