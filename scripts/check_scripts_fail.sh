#!/usr/bin/env bash
# =============================================================================
# check_scripts_fail.sh
# Each sign-off script must fail on a bad input
# =============================================================================
# Run by make check-scripts-fail, which sets the tool commands and paths. The
# bad inputs are written under CHECKS/bad at run time from the built files.

set -u
: "${CHECKS:?}" "${LANE_FINAL:?}" "${TOP_FINAL:?}" "${PNR_RUN:?}" "${FLOW_MEMORIES:?}" "${TIMING_LIBS:?}"
bad=$CHECKS/bad
rm -rf "$bad"
mkdir -p "$bad"
models="mem/models/fakeram_256x64.v mem/models/fakeregfile_128x64.v"
passed_bad=""
untested=""

# The built files that a bad input is made from must exist
need() {
  local name=$1
  shift
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "NOT RUN $name: $file is missing"
      untested="$untested $name"
      return 1
    fi
  done
}

# A script must exit non-zero; its output goes to a log beside the input
expect_failure() {
  local name=$1
  shift
  if "$@" > "$bad/$name.log" 2>&1; then
    echo "WRONG $name: passed a bad input, see $bad/$name.log"
    passed_bad="$passed_bad $name"
  else
    echo "OK    $name: failed on its bad input ($(grep -m 1 -E 'FAIL|ERROR|error' "$bad/$name.log" | cut -c1-100))"
  fi
}

# -----------------------------------------------------------------------------
# Flat timing: lane parasitics with fifty times the capacitance
# -----------------------------------------------------------------------------
if need flat_timing "$LANE_FINAL.spef" "$LANE_FINAL.v" "$TOP_FINAL.v" "$TOP_FINAL.spef"; then
  awk '/^\*CAP/ {cap = 1; print; next} /^\*(RES|END)/ {cap = 0}
       cap && NF >= 3 {$NF = $NF * 50} {print}' "$LANE_FINAL.spef" > "$bad/lane_heavy.spef"
  expect_failure flat_timing env FLAT_MODE=func FLAT_CORNER=slow FLAT_TIMING_LIBS="$TIMING_LIBS" FLAT_TOP_NETLIST="$TOP_FINAL.v" FLAT_LANE_NETLIST="$LANE_FINAL.v" \
  FLAT_TOP_SPEF="$TOP_FINAL.spef" \
  FLAT_LANE_SPEF="$bad/lane_heavy.spef" \
  sta -no_init -exit scripts/flat_timing.tcl
fi

# -----------------------------------------------------------------------------
# Crosstalk bound: the top's parasitics cut short in the middle of a net
# -----------------------------------------------------------------------------
if need crosstalk_bound "$TOP_FINAL.spef" "$TOP_FINAL.def"; then
  head -n "$(( $(wc -l < "$TOP_FINAL.spef") / 2 ))" "$TOP_FINAL.spef" > "$bad/top_cut.spef"
  expect_failure crosstalk_spef python3 scripts/crosstalk_spef.py double "$bad/top_cut.spef" "$bad/top_cut_double.spef"
  expect_failure crosstalk_bound env XTALK_LEVEL=iqe_top XTALK_MODE=func XTALK_CORNER=SS XTALK_DEF="$TOP_FINAL.def" \
    XTALK_SPEF="$bad/top_cut.spef" XTALK_LANE_LIB="$(dirname "$TOP_LEFS")/iqe_lane_slow.lib" ADDITIONAL_LEFS="$TOP_LEFS" \
    XTALK_TIMING_LIBS="$TIMING_LIBS" XTALK_OUT="$bad/crosstalk_bound.tsv" \
    openroad -exit -no_splash -threads 1 scripts/crosstalk_bound.tcl
fi

# -----------------------------------------------------------------------------
# Scan shift: the first scan flop of the lane with its scan enable tied low
# -----------------------------------------------------------------------------
if need scan_shift "$LANE_FINAL.v"; then
  python3 - "$LANE_FINAL.v" "$bad/lane_scan_enable.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(re.sub(r"(SDF[HL]x\w+\s+\S+\s*\((?:[^;]*?))\.SE\([^)]*\)", r"\1.SE(1'b0)", text, count=1))
PYTHON
  expect_failure scan_shift python3 scripts/scan_shift.py "$bad/scan" iqe_lane 8 "$bad/lane_scan_enable.v" -- $models
fi

# -----------------------------------------------------------------------------
# Scan shift: the top's chain of scan_in[30] cut at the output of the clock
# inverter that setup repair put on it
# -----------------------------------------------------------------------------
if need scan_shift_inverter "$TOP_FINAL.v" "$LANE_FINAL.v"; then
  if python3 - "$TOP_FINAL.v" "$bad/top_inverter_open.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
cells = {}
for match in re.finditer(r"(\w+)\s+(\\?\S+)\s*\(\s*\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\s*\);", text):
    cells.setdefault(match.group(3).strip(), []).append(match)
net = "scan_in[30]"
for step in range(64):
    if len(cells.get(net, [])) != 1:
        break
    match = cells[net][0]
    if match.group(1).startswith("CKINV"):
        cell = match.group(0)
        open(sys.argv[2], "w").write(text.replace(cell, cell.replace(f".Y({match.group(4)})", ".Y()"), 1))
        sys.exit(0)
    net = match.group(4).strip()
sys.exit(1)
PYTHON
  then
    expect_failure scan_shift_inverter python3 scripts/scan_shift.py "$bad/scan_top" iqe_top 69 \
      "$bad/top_inverter_open.v" "$LANE_FINAL.v" -- $models
  else
    echo "NOT RUN scan_shift_inverter: no clock inverter on the chain of scan_in[30] in $TOP_FINAL.v"
    untested="$untested scan_shift_inverter"
  fi
fi

# -----------------------------------------------------------------------------
# Flat reset paths: scan_out[64], which a reset register drives, left without
# its output check, in func at SS
# -----------------------------------------------------------------------------
if need reset_flat_output "$TOP_FINAL.v" "$LANE_FINAL.v" "$TOP_FINAL.spef" "$LANE_FINAL.spef"; then
  expect_failure reset_flat_output env RESET_MODE=func RESET_CORNER=SS RESET_OPEN_OUTPUT='scan_out[64]' \
    RESET_TIMING_LIBS="$TIMING_LIBS" RESET_TOP_NETLIST="$TOP_FINAL.v" RESET_LANE_NETLIST="$LANE_FINAL.v" \
    RESET_TOP_SPEF="$TOP_FINAL.spef" RESET_LANE_SPEF="$LANE_FINAL.spef" RESET_WORK="$bad/reset_flat_output" \
    sta -no_init -exit -threads 1 scripts/reset_flat.tcl
fi

# -----------------------------------------------------------------------------
# Four-state run: a lane whose reset register never takes rst_n
# -----------------------------------------------------------------------------
sed "s/reset_n <= rst_n;/reset_n <= 1'b1;/" rtl/iqe_lane.sv > "$bad/iqe_lane.sv"
lane_units=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/iqe_lane.json'))['files'] if not f.endswith('/iqe_lane.sv')))")
# shellcheck disable=SC2086
expect_failure xstate scripts/bench_check.sh "$bad/xstate.sim.log" iqe_lane_xcheck_tb \
  $lane_units "$bad/iqe_lane.sv" $models tb/iqe_lane_xcheck_tb.sv

# -----------------------------------------------------------------------------
# SLVT share: the lane netlist with every LVT cell renamed SLVT
# -----------------------------------------------------------------------------
if need slvt_share "$LANE_FINAL.v"; then
  sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' "$LANE_FINAL.v" > "$bad/lane_slvt.v"
  expect_failure slvt_share python3 scripts/slvt_share.py "$bad/lane_slvt.v"
fi

# -----------------------------------------------------------------------------
# Floorplan: lane rows twice as long, and the east lanes moved 20 um out
# -----------------------------------------------------------------------------
if need floorplan_lane build/iqe_lane/scan.def; then
  awk '/^ROW / {for (i = 1; i < NF; i++) if ($i == "DO") $(i + 1) = 2 * $(i + 1)} {print}' \
    build/iqe_lane/scan.def > "$bad/lane_wide.def"
  expect_failure floorplan_lane env FIGURE_LEVEL=iqe_lane FIGURE_DEF="$bad/lane_wide.def" \
    $PNR_RUN scripts/floorplan_figures.tcl
fi
if need floorplan_top "$TOP_FINAL.def"; then
  python3 - "$TOP_FINAL.def" "$bad/top_spread.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
def move(match):
    return f"{match.group(1)}( {int(match.group(2)) + 20000} {match.group(3)} )"
text = re.sub(r"(- g_lane\\\[[37]\\\]\.u_lane iqe_lane \+ (?:FIXED|PLACED) )\( (\d+) (\d+) \)", move, text)
open(sys.argv[2], "w").write(text)
PYTHON
  expect_failure floorplan_top env FIGURE_LEVEL=iqe_top FIGURE_DEF="$bad/top_spread.def" ADDITIONAL_LEFS="$TOP_LEFS" \
    $PNR_RUN scripts/floorplan_figures.tcl
fi

# Idle power: the make target check-idle-power-bad gives the full load's
# activity as the idle one and sums the clock parts without the gates.

# -----------------------------------------------------------------------------
# Feature latency: the feature store behind one more register stage
# -----------------------------------------------------------------------------
sed 's/^module iqe_feature_store (/module iqe_feature_store_inner (/' rtl/iqe_feature_store.sv > "$bad/feature_inner.sv"
cat > "$bad/feature_late.sv" <<'VERILOG'
// Generated by check_scripts_fail.sh: the feature store one cycle late
module iqe_feature_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        match_valid,
    input  logic [31:0] match_doc,
    input  logic [63:0] match_tf,
    input  logic        write_valid,
    input  logic [9:0]  write_offset,
    input  logic [32:0] write_data,
    output logic        write_accept,
    output logic        write_pending,
    input  logic        drained,
    output logic        read_busy,
    output logic        feature_valid,
    output logic [31:0] feature_doc,
    output logic [63:0] feature_tf,
    output logic [15:0] feature_length,
    output logic [15:0] feature_rank,
    output logic        feature_exclude
);
    logic [128:0] early;
    logic         feature_exclude_early;
    iqe_feature_store_inner inner (
        .clk (clk), .rst_n (rst_n), .match_valid (match_valid), .match_doc (match_doc), .match_tf (match_tf),
        .write_valid (write_valid), .write_offset (write_offset), .write_data (write_data),
        .write_accept (write_accept), .write_pending (write_pending), .drained (drained), .read_busy (read_busy),
        .feature_valid (early[128]), .feature_doc (early[127:96]), .feature_tf (early[95:32]),
        .feature_length (early[31:16]), .feature_rank (early[15:0]), .feature_exclude (feature_exclude_early)
    );
    always_ff @(posedge clk) begin
        {feature_valid, feature_doc, feature_tf, feature_length, feature_rank} <= early;
        feature_exclude <= feature_exclude_early;
    end
endmodule
VERILOG
expect_failure feature_latency scripts/bench_check.sh "$bad/feature.sim.log" iqe_feature_latency_tb \
  "$bad/feature_inner.sv" "$bad/feature_late.sv" rtl/iqe_sram_1p_256x64.sv mem/models/fakeram_256x64.v \
  tb/iqe_feature_latency_tb.sv

# -----------------------------------------------------------------------------
# IR drop: a top within its limit at the analysis supply, 2.25% of 0.70 V,
# but over its share of 0.63 V
# -----------------------------------------------------------------------------
printf '{"name": "iqe_lane", "not_run": [], "figures": {"ir_drop_pct": 0.514, "ir_drop_mv": 3.6}, "checks": {"ir": {"status": "pass"}}}\n' \
  > "$bad/ir_lane.json"
printf '{"name": "iqe_top", "not_run": [], "figures": {"ir_drop_pct": 2.086, "ir_drop_mv": 14.6}, "checks": {"ir": {"status": "pass"}}}\n' \
  > "$bad/ir_top.json"
expect_failure ir_drop python3 scripts/ir_drop_sum.py "$bad/ir_lane.json" "$bad/ir_top.json"

# -----------------------------------------------------------------------------
# Hold correlation: the lane's sign-off endpoints of func at FF cut short
# -----------------------------------------------------------------------------
signoff_hold="$(dirname "$(dirname "$LANE_FINAL")")/signoff/iqe_lane/timing/func/FF/sta.tsv"
if need hold_correlation "$LANE_FINAL.odb" "$LANE_FINAL.spef" "$signoff_hold"; then
  head -n 3000 "$signoff_hold" > "$bad/signoff_hold_cut.tsv"
  expect_failure hold_correlation env FLOW_LEVEL=iqe_lane HOLD_MODE=func FLOW_IN="$LANE_FINAL.odb" \
    HOLD_SPEF="$LANE_FINAL.spef" HOLD_SIGNOFF="$bad/signoff_hold_cut.tsv" HOLD_OUT="$bad/hold_correlation" NUM_CORES=1 \
    DONT_USE_CELLS="$(sed -n 's/^iqe_lane\.DONT_USE_CELLS *= *//p' flow/settings.mk)" \
    $PNR_RUN scripts/hold_correlation.tcl
fi

# -----------------------------------------------------------------------------
# Withdrawn memories: a netlist with the withdrawn 256x128 macro
# -----------------------------------------------------------------------------
printf '%s\n' '// Generated by check_scripts_fail.sh' 'module withdrawn_use (input clk);' \
  '  fakeram_256x128 bank (.clk(clk));' 'endmodule' > "$bad/withdrawn_use.v"
expect_failure withdrawn tclsh mem/check_netlist.tcl "$bad/withdrawn_use.v"

if [ -n "$passed_bad$untested" ]; then
  echo "check-scripts-fail: passed a bad input:${passed_bad:- none}; not run:${untested:- none}"
  exit 1
fi
echo "check-scripts-fail: every script failed on its bad input"
