#!/bin/sh
set -eu
netlist=$1
rtl_dir=$2
lanes=$3
threads=$4
hints=$5
work=$6

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/pass"
mkdir "$work/in"

# LIBRARIES
# The pads are compared as the buffers they are, not as boxes, so that the
# checker follows ports and constants through them and compares outputs at
# the ports. Supply, corner and filler cells have no logic and drop out.
cat > "$work/in/pads.lib" <<'LIBERTY'
library (furth_pads) {
  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut16mA) {
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
  cell (sg13g2_IOPadTriOut16mA) {
    pin (c2p) { direction : input; }
    pin (c2p_en) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; three_state : "c2p_en'"; }
  }
  cell (sg13g2_IOPadVdd) { }
  cell (sg13g2_IOPadVss) { }
  cell (sg13g2_IOPadIOVdd) { }
  cell (sg13g2_IOPadIOVss) { }
  cell (sg13g2_Corner) { }
  cell (sg13g2_Filler200) { }
  cell (sg13g2_Filler400) { }
  cell (sg13g2_Filler1000) { }
  cell (sg13g2_Filler2000) { }
  cell (sg13g2_Filler4000) { }
  cell (sg13g2_Filler10000) { }
  cell (bondpad_70x70) { }
}
LIBERTY

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cells="$platform/sg13g2_stdcell_slow_1p08V_125C.lib"
macros="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
liberty=$(for library in $cells in/pads.lib $macros; do printf "'%s', " "$library"; done | sed 's/, $//')

# SCAN
# A netlist with scan flops is compared in functional mode: scan_en held low,
# and the chain outputs, which the RTL ties low, taken off both sides.
if grep -q 'sg13g2_sdf' "$netlist"; then
    removed="--remove-port scan_out"
    constants="constants: {scan_en: 0}"
    python3 scripts/drop_outputs.py "$netlist" "$work/in/netlist.v" scan_out
else
    removed=""
    constants=""
    cp "$netlist" "$work/in/netlist.v"
fi

# REFERENCE
# --all-boxes keeps the pads that nothing reads yet, as synthesis does.
gatesyn ref --top furth_chip -G LANES="$lanes" --all-boxes $removed \
    --lib $cells --lib $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib $(for library in $macros; do printf -- '--lib %s ' "$library"; done) \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" \
    "$rtl_dir"/*.sv > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# JOB
# An x of the RTL, such as a read past the end of a vector, leaves the value to
# synthesis; only then may the netlist take any value there.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/eqcheck: the RTL leaves open: /'
else
    golden_x=free
fi

if [ -d "$hints" ]; then
    cp -r "$hints" "$work/in/stages"
    hints="'in/stages'"
else
    hints=""
fi
export liberty golden_x constants hints threads
envsubst < tools/eqcheck.yml > "$work/job.yml"

# CHECK
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yml > run.log 2>&1) || status=$?
echo "eqcheck: exit $status after $(($(date +%s) - start)) s"
grep 'Verdict' "$work/run.log" || tail -5 "$work/run.log"
if [ "$status" -eq 0 ]; then
    touch "$work/pass"
fi
exit "$status"
