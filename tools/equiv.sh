#!/bin/sh
# tools/equiv.sh WORK NETLIST SYNTH_NETLIST SDC SOURCE..
# with EQUIV_TOP, EQUIV_CLOCKS, EQUIV_HOLD (name=value ..) and EQUIV_CUT_OUTPUTS
set -u

root=$(pwd)
work=$1
netlist=$2
synth_netlist=$3
sdc=$4
shift 4

mkdir -p "$work/in"
work=$(realpath "$work")
failed=0

item() {
  echo "$1 $2"
  [ "$1" = PASS ] || failed=1
}

libraries=$(echo 'source flow/settings.tcl; puts $liberty_files' | tclsh)
library_options=""
library_list=""
for library in $libraries; do
  library_options="$library_options --lib $library"
  library_list="$library_list${library_list:+, }'$library'"
done

# stages of the synthesis, which must give the netlist that was laid out
rm -rf "$work/in/stages" "$work/synth"
mkdir -p "$work/synth"
if BUILD_DIR=$work/synth STAGES_DIR=$work/in/stages gatesyn tools/equiv_stages.tcl "$sdc" "$@" \
    > "$work/stages.log" 2>&1; then
  if cmp -s "$work/synth/synth.v" "$synth_netlist"; then
    item PASS "stages      synthesis repeated with its stages, netlist identical to $synth_netlist"
  else
    item FAIL "stages      the repeated synthesis differs from $synth_netlist, so its hints do not fit (synthesize again)"
  fi
else
  tail -20 "$work/stages.log"
  item FAIL "stages      the synthesis with stages stopped, see $work/stages.log"
fi

# reference, without the outputs that scan rewires
cut_options=""
for port in $EQUIV_CUT_OUTPUTS; do
  cut_options="$cut_options --remove-port $port"
done
if gatesyn ref --top "$EQUIV_TOP" $library_options $cut_options --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1; then
  item PASS "reference   $(grep -c '' "$work/in/ref.findings") findings, outputs cut: $EQUIV_CUT_OUTPUTS"
else
  tail -20 "$work/ref.log"
  item FAIL "reference   not written, see $work/ref.log"
fi

# the netlist without the same outputs, which become plain wires
python3 - "$netlist" "$work/in/net.v" $EQUIV_CUT_OUTPUTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header, end, body = text.partition(");\n")
for port in ports:
    header = re.sub(rf",\s*{port}\b", "", header)
    body = re.sub(rf"^(\s*)output(\s.*\b{port};)$", r"\1wire\2", body, count=1, flags=re.M)
open(target, "w").write(header + end + body)
EOF

clocks=""
for clock in $EQUIV_CLOCKS; do
  clocks="$clocks${clocks:+, }'$clock'"
done
constants=""
for hold in $EQUIV_HOLD; do
  constants="$constants${constants:+, }${hold%%=*}: ${hold#*=}"
done

# Several clocks need control_rule off, so glitches and crossings are not
# looked at here. The reference reads x where the RTL reads past an array end.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$library_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {$constants}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: ${EQUIV_BUDGET_S:-900}
EOF

# eqcheck refuses paths through links and inputs beside it
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(($(date +%s) - start))
verdict=$(grep -o 'Verdict: [A-Z-]*' "$work/run.log" | tail -1)
if [ "$status" -eq 0 ]; then
  item PASS "equivalence ${verdict#Verdict: } in $seconds s, $(basename "$netlist") against the RTL"
else
  grep 'diagnosis\|Verdict' "$work/run.log" | sed 's/^.*\] //' | head -8
  item FAIL "equivalence ${verdict#Verdict: } (exit $status) in $seconds s, see $work/report.json"
fi

cd "$root"
exit $failed
