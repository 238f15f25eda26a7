#!/usr/bin/env bash
# Proves that one mutant of one module changes none of that module's outputs, for the survivors
# that the sign-off command's own proof cannot settle at the top.
#
# usage: scripts/mutant_equivalence.sh CASE
#
# CASE is a file of shell assignments (tests/cases/mutants/*.case):
#   MODULE   the module, proved with the parameters in PARAMS (name=value ...)
#   FILES    its RTL and what it instantiates, the kit's clock-gate cell aside
#   SOURCE   the file that holds the mutated line, LINE its number
#   FROM, TO the text on that line and the text that replaces it (the mutant)
#
# The gold module and the mutated copy are read separately, flattened, and matched register by
# register (equiv_make); equiv_simple and equiv_induct then prove every output and next state
# equal, from any state in which the registers agree. PASS only when every matched signal is
# proved equal; a missing tool or file, a line without FROM, an unproved signal or a log without
# a verdict fails.
set -euo pipefail
case_file=$1
work=${MUTANT_WORK:-build/checks/mutants}
mkdir -p "$work"
command -v yosys >/dev/null || { echo "MUTANT PROOF FAIL: yosys not found"; exit 1; }
test -f "$case_file" || { echo "MUTANT PROOF FAIL: no case $case_file"; exit 1; }
MODULE= FILES= SOURCE= LINE= FROM= TO= PARAMS=
# shellcheck disable=SC1090
source "$case_file"
name=$(basename "$case_file" .case)
for var in MODULE FILES SOURCE LINE FROM TO; do
  test -n "${!var}" || { echo "MUTANT PROOF FAIL: $name: $var is not set"; exit 1; }
done
for file in $FILES; do
  test -f "$file" || { echo "MUTANT PROOF FAIL: $name: no file $file"; exit 1; }
done

# the mutated copy of SOURCE
mutated="$work/$name.$(basename "$SOURCE")"
python3 - "$SOURCE" "$LINE" "$FROM" "$TO" "$mutated" <<'PY'
import sys
source, line, old, new, out = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5]
lines = open(source).read().split('\n')
if old not in lines[line - 1]:
    sys.exit(f"MUTANT PROOF FAIL: line {line} of {source} does not hold: {old}")
lines[line - 1] = lines[line - 1].replace(old, new, 1)
open(out, 'w').write('\n'.join(lines))
PY
gate_files=""
for file in $FILES; do
  if [[ $file == "$SOURCE" ]]; then gate_files+=" $mutated"; else gate_files+=" $file"; fi
done
# The kit's clock-gate cell, the same in both copies: its clock gated by the enables, as an AND,
# since only equality of the two copies is asked (both copies' enables and clocks are matched
# points of the proof).
cell_box="$work/cell_models.sv"
printf 'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' > "$cell_box"
chparams=""
for assignment in $PARAMS; do
  chparams+=" -G${assignment}"
done

cat > "$work/$name.ys" <<YS
read_slang --top $MODULE $chparams $cell_box $FILES
hierarchy -top $MODULE
proc; flatten; opt_clean
rename $MODULE gold
design -stash gold
read_slang --top $MODULE $chparams $cell_box $gate_files
hierarchy -top $MODULE
proc; flatten; opt_clean
rename $MODULE gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
YS
if ! yosys -q -l "$work/$name.log" -s "$work/$name.ys" >/dev/null 2>&1; then
  echo "MUTANT PROOF FAIL: $name: yosys stopped, see $work/$name.log"
  exit 1
fi
status=$(grep -E 'Found [0-9]+ \$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven|Equivalence successfully proven' "$work/$name.log" || true)
if grep -q 'Equivalence successfully proven' "$work/$name.log"; then
  verdict=equivalent
elif grep -qE 'Of those cells [0-9]+ are proven and [1-9][0-9]* are unproven' "$work/$name.log"; then
  verdict=different
else
  echo "MUTANT PROOF FAIL: $name: no verdict in $work/$name.log"
  exit 1
fi
echo "mutant_equivalence $name: $MODULE line $LINE of $SOURCE, $verdict ($(echo "$status" | tr '\n' ' '))"
if [[ $verdict != equivalent ]]; then
  echo "MUTANT PROOF FAIL: $name: the mutant is not proved equivalent"
  exit 1
fi
echo "MUTANT PROOF PASS: $name"
