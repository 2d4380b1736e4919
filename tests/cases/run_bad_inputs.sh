#!/usr/bin/env bash
# Bad inputs for the check scripts
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks_cases
passed=0
failed=0

label=run_bad_inputs
source tests/cases/run_case.sh

# Make the small netlists, chain definitions and databases
mkdir -p "$work"
cases=(scan_small scan_broken_link reset_x_stuck slvt_heavy chains_unbalanced chains_long_hop chains_no_lockup
       chains_east_port chains_copy_crossing)
python3 tests/cases/make_cases.py "$work" "${cases[@]}" || exit 1
for name in scan_small chains_unbalanced chains_long_hop chains_no_lockup chains_east_port chains_copy_crossing; do
    CASE_NETLIST=$work/$name.v CASE_PLACE=$work/$name.place.tsv CASE_DB=$work/$name.odb \
        openroad -exit -no_init tests/cases/build_case_db.tcl >"$work/$name.db.log" 2>&1 ||
        { echo "run_bad_inputs: database of $name not built, see $work/$name.db.log"; exit 1; }
done
grep -v "^31," "$work/scan_small.chains.csv" >"$work/missing_chain.chains.csv"

# Make the memory models with a stuck cell in queue header high
# MBIST needs the whole block, so its cases run on the synthesized netlist, about a minute each.
synth_netlist=${BUILD_DIR:-build/greywacke_psp}/synth.v
stuck_models=$work/mbist_stuck_models
python3 scripts/plain_models.py "$stuck_models" >/dev/null &&
    python3 tests/cases/stuck_sram_model.py "$stuck_models/fakeregfile_64x64.sv" "$stuck_models/fakeregfile_64x64.sv" \
        "g_header[1]" 5 3 1 ||
    { echo "run_bad_inputs: stuck memory model not built"; exit 1; }
mkdir -p "$work/no_models"

# Keep a PATH without the simulators and OpenROAD
bare_path=$work/bare_bin
mkdir -p "$bare_path"
for tool in bash env dirname date mkdir grep head timeout python3; do
    ln -sf "$(command -v $tool)" "$bare_path/$tool"
done

# Controls that must pass
run_case reset_x_control PASS scripts/check_reset_x "$work/scan_small.v"
run_case scan_shift_control PASS scripts/check_scan_shift "$work/scan_small.v" "$work/scan_small.chains.csv"
run_case chains_control PASS scripts/check_chains "$work/scan_small.odb" "$work/scan_small.chains.csv"
run_case slvt_control PASS scripts/check_slvt "$work/scan_small.odb"
run_case mbist_tap_control PASS scripts/check_mbist_tap "$synth_netlist"

# Four-state reset
run_case reset_x_stuck "a control output is unknown after reset" scripts/check_reset_x "$work/reset_x_stuck.v"
run_case reset_x_no_netlist "missing netlist" scripts/check_reset_x "$work/absent.v"
run_case reset_x_no_iverilog "missing tool iverilog" env PATH=$bare_path scripts/check_reset_x "$work/scan_small.v"

# Scan shift
run_case scan_broken_link "a chain did not shift its stream" \
    scripts/check_scan_shift "$work/scan_broken_link.v" "$work/scan_broken_link.chains.csv"
run_case scan_shift_missing_chain "chain definition rejected" \
    scripts/check_scan_shift "$work/scan_small.v" "$work/missing_chain.chains.csv"
run_case scan_shift_no_chains "missing chain definition" \
    scripts/check_scan_shift "$work/scan_small.v" "$work/absent.chains.csv"

# Chain rules
run_case chains_unbalanced "chain lengths differ by 100.00%" scripts/check_chains "$work/chains_unbalanced.odb" "$work/chains_unbalanced.chains.csv"
run_case chains_long_hop "hop of 45.0 um" scripts/check_chains "$work/chains_long_hop.odb" "$work/chains_long_hop.chains.csv"
run_case chains_no_lockup "no lockup latch between chain0_flop0_reg" scripts/check_chains "$work/chains_no_lockup.odb" "$work/chains_no_lockup.chains.csv"
run_case chains_copy_crossing "no lockup latch between chain0_flop1_reg (gate_0) and chain0_flop2_reg (gate_0_copy_1)" \
    scripts/check_chains "$work/chains_copy_crossing.odb" "$work/chains_copy_crossing.chains.csv"
run_case chains_east_port "scan_in[9] is not on the west edge" scripts/check_chains "$work/chains_east_port.odb" "$work/chains_east_port.chains.csv"
run_case chains_definition_differs "the database differs from the definition" scripts/check_chains "$work/scan_small.odb" "$work/chains_unbalanced.chains.csv"
run_case chains_missing_chain "expected chains 0 to 31" \
    scripts/check_chains "$work/scan_small.odb" "$work/missing_chain.chains.csv"
run_case chains_no_database "missing database" scripts/check_chains "$work/absent.odb" "$work/scan_small.chains.csv"
run_case chains_no_openroad "missing tool openroad" \
    env PATH=$bare_path scripts/check_chains "$work/scan_small.odb" "$work/scan_small.chains.csv"

# SLVT share
run_case slvt_heavy "SLVT share 100.0% is over 35%" scripts/check_slvt "$work/slvt_heavy.v"
run_case slvt_no_design "missing database or netlist" scripts/check_slvt "$work/absent.odb"

# SRAM power views
kit_views=$FLOW_HOME/platforms/asap7/lib/NLDM
run_case macro_power_control PASS python3 scripts/strip_macro_power.py "$work/macro_power" "$kit_views/fakeregfile_64x64.lib"
run_case macro_power_stripped "has no internal_power group" \
    python3 scripts/strip_macro_power.py "$work/macro_power_again" "$work/macro_power/fakeregfile_64x64.lib"
run_case macro_power_no_view "missing view" python3 scripts/strip_macro_power.py "$work/macro_power" "$work/absent.lib"

# Bump feed points
sed 's/\["M9", 25.48, 9.88\]/["M9", 25.48, 4.68]/' signoff/greywacke_psp.toml >"$work/bump_moved.toml"
run_case bump_sources_control PASS python3 scripts/bump_sources.py --check signoff/greywacke_psp.toml
run_case bump_sources_moved "differ from those of scripts/bump_sources.py" \
    python3 scripts/bump_sources.py --check "$work/bump_moved.toml"
run_case bump_sources_no_config "missing input" python3 scripts/bump_sources.py --check "$work/absent.toml"

# MBIST through the TAP
run_case mbist_tap_stuck "MBIST reported a failure in queue header high" \
    scripts/check_mbist_tap "$synth_netlist" "$stuck_models"
run_case mbist_tap_no_netlist "missing netlist" scripts/check_mbist_tap "$work/absent.v"
run_case mbist_tap_no_model "missing model" scripts/check_mbist_tap "$synth_netlist" "$work/no_models"
run_case mbist_tap_no_iverilog "missing tool iverilog" env PATH=$bare_path scripts/check_mbist_tap "$synth_netlist"

echo "run_bad_inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
