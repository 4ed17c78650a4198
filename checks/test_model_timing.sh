#!/bin/bash
# The model timing check must pass a partition model that is pessimistic at
# every input, and reject copies of it whose clock-to-output arcs were made
# faster or which lose the checks of one pin, a model of the other corner,
# flat slacks of other inputs and a partition SPEF that is not the partition's.
set -u
cd "$(dirname "$0")/.."
work=build/checks/test_model_timing
mkdir -p $work
status=0

export MODE=func CORNER=slow REPORT_DIR=$work
export TOP_NETLIST=${TOP_NETLIST:-build/signoff/cdr_top/layout/final.v}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/signoff/cdr_partition/layout/final.v}
export TOP_SPEF=${TOP_SPEF:-build/signoff/cdr_top/parasitics/\{corner_name\}.spef}
export PARTITION_SPEF=${PARTITION_SPEF:-build/signoff/cdr_partition/parasitics/\{corner_name\}.spef}
model=${PARTITION_LIB:-build/cdr_partition/views/cdr_partition_\{corner\}.lib}
slow_model=${model//\{corner\}/slow}
fast_model=${model//\{corner\}/fast}
for file in "$slow_model" "$fast_model"; do
  [ -f "$file" ] || { echo "test_model_timing: FAIL: no model $file"; exit 1; }
done

# EDITED MODELS
# Every setup and hold value 1 ns larger, then from that copy the
# clock-to-output delays cut to 60% and the checks of ctl_read removed.
python3 - "$slow_model" $work <<'PYTHON' || { echo "test_model_timing: FAIL: could not edit $slow_model"; exit 1; }
import re
import sys

source, work = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")


def groups(lines):
    """Yield (pin, block) for each timing() group, and (None, line) for other lines."""
    pin, index = None, 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\) \{", line):
            depth, block = 0, []
            while True:
                block.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            yield pin, block
            continue
        yield None, line
        index += 1


def shift(line, offset):
    return re.sub(r'values\("(-?[0-9.]+)"\)', lambda m: 'values("%.5f")' % (float(m.group(1)) + offset), line)


def scale(line, factor):
    numbers = lambda m: 'values("%s")' % ",".join("%.5f" % (float(v) * factor) for v in m.group(1).split(","))
    return re.sub(r'values\("([^"]+)"\)', numbers, line)


def kind(block):
    match = re.search(r"timing_type : (\w+);", "\n".join(block))
    return match.group(1) if match else ""


def write(name, edit):
    result = []
    for pin, item in groups(lines):
        result.extend([item] if pin is None else edit(pin, item))
    open("%s/%s.lib" % (work, name), "w").write("\n".join(result))


def padded(pin, block):
    if kind(block) in ("setup_rising", "hold_rising"):
        return [shift(line, 1.0) for line in block]
    return block


def faster(pin, block):
    block = padded(pin, block)
    if kind(block) != "rising_edge":
        return block
    result, table = [], ""
    for line in block:
        match = re.match(r"\s*(\w+)\(.*\{\s*$", line)
        if match:
            table = match.group(1)
        result.append(scale(line, 0.6) if table in ("cell_rise", "cell_fall") else line)
    return result


def unchecked(pin, block):
    if pin == "ctl_read" and kind(block) in ("setup_rising", "hold_rising"):
        return []
    return padded(pin, block)


write("padded", padded)
write("faster", faster)
write("unchecked", unchecked)
PYTHON

run() {
  local view=$1
  shift
  env VIEW=$view "$@" sta -no_init -no_splash -exit -threads "${THREADS:-4}" checks/model_timing.tcl \
    > $work/out.log 2>&1
}

expect_pass() {
  local label=$1
  shift
  run model "$@"
  local code=$?
  if [ $code -eq 0 ] && grep -q "^model_timing: PASS" $work/out.log; then
    echo "test_model_timing: ok: $label passed"
  else
    echo "test_model_timing: FAIL: $label gave exit code $code"
    grep "^model_timing:" $work/out.log | head -12
    status=1
  fi
}

expect_fail() {
  local label=$1 view=$2 pattern=$3
  shift 3
  run $view "$@"
  local code=$?
  if [ $code -ne 0 ] && grep -q "$pattern" $work/out.log; then
    echo "test_model_timing: ok: $label rejected"
  else
    echo "test_model_timing: FAIL: $label gave exit code $code"
    grep "^model_timing:\|^read_flat:" $work/out.log | head -12
    status=1
  fi
}

# FLAT SLACKS
run flat
grep -q "^model_timing: flat .* partition pins in" $work/out.log || {
  echo "test_model_timing: FAIL: the flat session did not finish"
  tail -5 $work/out.log
  exit 1
}

# CASES
expect_pass "the model with 1 ns more on every setup and hold value" PARTITION_LIB=$work/padded.lib
expect_fail "the model with faster clock-to-output arcs" model \
  "FAIL: setup at u_partition[0-3]/lane_.* optimistic" PARTITION_LIB=$work/faster.lib
expect_fail "the model without the checks of ctl_read" model \
  "FAIL: .* at u_partition[0-3]/ctl_read: the model does not time it" PARTITION_LIB=$work/unchecked.lib
expect_fail "the fast model at the slow corner" model "not the slow corner" PARTITION_LIB=$fast_model
expect_fail "flat slacks of the fast corner's top SPEF" model "written from other inputs" \
  PARTITION_LIB=$work/padded.lib TOP_SPEF=${TOP_SPEF//\{corner_name\}/fast_1p32V_m40C}
expect_fail "the top's SPEF read into each partition" flat "loaded drivers have no parasitics" \
  PARTITION_LIB=$work/padded.lib PARTITION_SPEF=$TOP_SPEF REPORT_DIR=$work/wrong_spef

[ $status -eq 0 ] && echo "test_model_timing: PASS"
exit $status
