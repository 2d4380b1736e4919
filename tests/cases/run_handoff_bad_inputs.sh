#!/usr/bin/env bash
# Bad inputs for the hand-off generators and read-backs
# Each case spoils one view of a finished make handoff and runs the script that reads it. The constraint
# case times the whole netlist, about three minutes.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/greywacke_psp}
handoff=$build/handoff
work=build/checks_handoff_cases
top=greywacke_psp
platform=${FLOW_HOME:-}/platforms/asap7
python=${PYTHON_EXE:-python3}
passed=0
failed=0

label=run_handoff_bad_inputs
source tests/cases/run_case.sh

# Check that the hand-off is built
for view in $top.gds $top.lef $top.v $top.spef ${top}_ss_late.lib ${top}_func.sdc ${top}_pins.csv ${top}_chain_summary.csv; do
    [ -s "$handoff/$view" ] || { echo "run_handoff_bad_inputs: FAIL: missing $handoff/$view, run make handoff first"; exit 1; }
done
mkdir -p "$work"

# Spoil one view of each kind
echo "run_handoff_bad_inputs: writing the bad views into $work"
awk '/^  PIN lrx_data\[5\]$/ {skip = 1} !skip {print} /^  END lrx_data\[5\]$/ {skip = 0}' \
    "$handoff/$top.lef" >"$work/missing_pin.lef"
sed 's/^    LAYER M7 ;$/    LAYER M8 ;\n     RECT  0 0 10 10 ;\n&/' "$handoff/$top.lef" >"$work/blocked_m8.lef"
$python - "$work/wrong_top.gds" <<'EOF'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.create_cell("other").shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
EOF
sed '0,/^ DLLx1_ASAP7_75t_L scan_lockup_0_0 /s//\ DHLx1_ASAP7_75t_L scan_lockup_0_0 /' "$handoff/$top.v" >"$work/latch_swapped.v"
lockups=$(grep -c " DLLx1_ASAP7_75t_L scan_lockup_" "$handoff/$top.v")
cp "$handoff/${top}_func.sdc" "$work/unknown_port.sdc"
echo "set_input_delay 10 -clock core_clk [get_ports {lrx_data[512]}]" >>"$work/unknown_port.sdc"
sed 's/pin("ltx_up")/pin("ltx_upx")/' "$handoff/${top}_ss_late.lib" >"$work/renamed_pin.lib"
$python - flow/scan_chains.csv "$work/swapped_chain.csv" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
first, second = (lines.index(next(line for line in lines if line.startswith(f"0,{position},"))) for position in (0, 1))
rows = [lines[first].split(","), lines[second].split(",")]
rows[0][3], rows[1][3] = rows[1][3], rows[0][3]
lines[first], lines[second] = ",".join(rows[0]), ",".join(rows[1])
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
cp flow/pin_order.csv "$work/pin_order_swapped.csv"
patch -s "$work/pin_order_swapped.csv" tests/cases/pin_order_swapped.patch
sed "s/32'h1C05_00A3/32'h1C05_00A5/" doc/interface.rst >"$work/idcode_changed.rst"
mkdir -p "$work/short_model" "$work/written_model" "$work/optimistic_model" "$work/short_block"
grep -v "^lrx_valid,input,hold,rise," "$handoff/work/model_ss.csv" >"$work/short_model/model_ss.csv"
cp "$handoff/work/block_ss.csv" "$handoff/work/written_ss.csv" "$work/short_model/"
# The model that OpenSTA wrote, handed off without its margins
cp "$handoff/work/block_ss.csv" "$handoff/work/written_ss.csv" "$work/written_model/"
cp "$handoff/work/written_ss.csv" "$work/written_model/model_ss.csv"
# One setup figure 2 ps short of the block's
cp "$handoff/work/block_ss.csv" "$handoff/work/written_ss.csv" "$work/optimistic_model/"
awk -F, -v OFS=, 'NR == FNR {if ($1 == "lrx_valid" && $3 == "setup" && $4 == "rise") block = $5; next}
    $1 == "lrx_valid" && $3 == "setup" && $4 == "rise" {$5 = sprintf("%.2f", block - 2)} {print}' \
    "$handoff/work/block_ss.csv" "$handoff/work/model_ss.csv" >"$work/optimistic_model/model_ss.csv"
grep -v "^xrs_valid,input,setup,fall," "$handoff/work/block_ss.csv" >"$work/short_block/block_ss.csv"

# Abstract in OpenROAD
lef_check=(openroad -python -exit scripts/read_back_lef.py --tech "$platform/lef/asap7_tech_1x_201209.lef" --top $top
           --pins "$handoff/${top}_pins.csv" --database "$build/final.odb")
run_case lef_control PASS "${lef_check[@]}" "$handoff/$top.lef"
run_case lef_missing_pin "pin lrx_data[5] of the table is missing" "${lef_check[@]}" "$work/missing_pin.lef"
run_case lef_blocked_m8 "obstructions on M1 M2 M3 M4 M5 M6 M7 M8" "${lef_check[@]}" "$work/blocked_m8.lef"

# GDS in KLayout
gds_check=($python scripts/read_back_gds.py --top $top --lef "$handoff/$top.lef" --def "$build/final.def"
           --layers "$platform/KLayout/asap7.lyp")
run_case gds_wrong_top "the top cells are other, not $top alone" "${gds_check[@]}" "$work/wrong_top.gds"
run_case gds_missing "not read" "${gds_check[@]}" "$work/absent.gds"

# Netlist in Yosys
run_case netlist_latch_swapped "$((lockups - 1)) latches against $lockups lockup latches on the chains" \
    scripts/read_back_netlist "$work/latch_swapped.v" "$handoff/${top}_pins.csv" "$handoff/${top}_chain_summary.csv"
run_case netlist_missing "missing netlist" \
    scripts/read_back_netlist "$work/absent.v" "$handoff/${top}_pins.csv" "$handoff/${top}_chain_summary.csv"

# Liberty in OpenSTA
run_case liberty_renamed_pin "the model's pins differ from the pin table: 1 missing (ltx_up)" \
    env ROLE=model CORNER=slow LIBERTY="$work/renamed_pin.lib" PINS="$handoff/${top}_pins.csv" \
    SDC="$build/views_model.sdc" OUTPUT="$work/renamed_pin.csv" sta -no_init -no_splash -exit scripts/compare_liberty.tcl
run_case comparison_short_model "the block and the handed-off model give different sets of quantities" \
    $python scripts/liberty_comparison.py --work "$work/short_model" --corners ss --output "$work/short_model.rpt"
run_case comparison_written_model "figures of the handed-off models are optimistic by more than 1.0 ps" \
    $python scripts/liberty_comparison.py --work "$work/written_model" --corners ss --output "$work/written_model.rpt"
run_case comparison_optimistic_model "1 figures of the handed-off models are optimistic by more than 1.0 ps" \
    $python scripts/liberty_comparison.py --work "$work/optimistic_model" --corners ss \
    --output "$work/optimistic_model.rpt"
run_case margin_short_block "the block and the model give different sets of quantities" \
    $python scripts/margin_liberty.py --liberty "$build/views/${top}_slow.lib" --block "$work/short_block/block_ss.csv" \
    --model "$handoff/work/written_ss.csv" --sdc "$build/views_model.sdc" --late "$work/short_block/late.lib" \
    --early "$work/short_block/early.lib"

# Generators checked against their sources
run_case chains_swapped "chain 0: the database differs from the definition at position 0" \
    openroad -python -exit scripts/write_chain_table.py "$build/final.odb" "$work/swapped_chain.csv" \
    "$work/chains.csv" "$work/chain_summary.csv"
run_case pins_swapped "differ from $work/pin_order_swapped.csv" \
    openroad -python -exit scripts/write_pin_table.py "$build/final.odb" "$work/pin_order_swapped.csv" "$work/pins.csv"
run_case mbist_tap_idcode "the interface gives IDCODE 32'h1C05_00A5, the RTL 32'h1C0500A3" \
    $python scripts/write_mbist_tap.py --interface "$work/idcode_changed.rst" "$work/mbist_tap.txt"

# Constraints in OpenSTA, on the whole netlist
run_case sdc_unknown_port "OpenSTA warned of lines of $work/unknown_port.sdc" \
    scripts/read_back_sdc func slow "$handoff/$top.v" "$handoff/$top.spef" "$work/unknown_port.sdc" \
    "$build/logs/timing_func_slow.log"

echo "run_handoff_bad_inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
