#!/bin/sh
set -u

# Exit 1 must mean a difference that eqcheck found, so every other fault
# before the proof ends with 5, as eqcheck's own "could not run".
fail() {
  echo "equivalence: $*" >&2
  exit 5
}

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with every input one level below.
work=$(realpath -m "$WORK_DIR") || fail "no folder $WORK_DIR"
rm -rf "$work" && mkdir -p "$work/in" || fail "can't make $work/in"

# REFERENCE
set -- --top "$DESIGN" --findings "$work/in/findings.txt" -o "$work/in/ref.v"
for lib in $LIB_FILES; do
  set -- "$@" --lib "$lib"
done
for box in $BLACKBOXES; do
  set -- "$@" --blackbox "$box"
done
for port in $SCAN_OUTPUTS; do
  set -- "$@" --remove-port "$port"
done
gatesyn ref "$@" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "no reference"; }

cp "$NETLIST" "$work/in/net.v" || fail "no netlist $NETLIST"
cp -r "$STAGES_DIR" "$work/in/stages" || fail "no synthesis stages in $STAGES_DIR"

# JOB
# An x of the reference, such as a read past the end of an array, may match
# any value only where the findings name one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

quote_list() {
  printf '['
  separator=
  for word in "$@"; do
    printf "%s'%s'" "$separator" "$word"
    separator=', '
  done
  printf ']'
}

constants=
for port in $SCAN_ENABLE; do
  constants="$constants${constants:+, }$port: 0"
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: $(quote_list $LIB_FILES)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $CLOCKS)"
  echo "control_rule: ${CONTROL_RULE:-off}"
  echo "constants: {$constants}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_S"
  echo "report_json: 'report.json'"
} > "$work/job.yaml" || fail "can't write $work/job.yaml"

# PROOF
# Only exit 0 is a proof; 1 is a difference and 2 no answer.
cd "$work" || fail "can't enter $work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h -e 'Verdict:' -e 'Found difference' eqcheck.log || tail -n 20 eqcheck.log
exit $status
