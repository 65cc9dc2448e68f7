#!/bin/bash
# Checks that run on every landing
cd "$(dirname "$0")/.."
mkdir -p build/ci

# The scripts run outside make take the SRAM settings of ntt_engine, and the
# steps of ntt_engine_256x32 those of its own level
eval "$(make --no-print-directory sram-settings)" || exit 1
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "build/ci/$name.log"
    echo "   FAILED in $((SECONDS - start)) s (build/ci/$name.log)"
  fi
}


# models and units
step model python3 -m unittest discover -s model
step arithmetic_units bash tests/unit/run.sh

# design files of both grades
step design_files make --no-print-directory check-designs

# sign-off's function checks on the RTL and the bench
# The goals wait for make signoff, since the die area goal needs the layout.
step signoff_function bash -c 'signoff run signoff/ntt_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PARTIAL"'

# own checks, and each on a bad input
step reset_xcheck bash tools/reset_xcheck.sh
step reset_xcheck_fails_on_unreset_flop bash tests/cases/own/expect_fail.sh unreset_flop
step netlist_figures_fails_on_bad_input bash tests/cases/own/expect_fail.sh ungated
step power_ratios_fails_on_missing_activity bash tests/cases/own/expect_fail.sh missing_activity
step hold_excess_fails_on_excess_run bash tests/cases/own/expect_fail.sh hold_excess
step abstracts_fail_on_moved_pin bash tests/cases/own/expect_fail.sh pin_moved
step release_abstract_fails_on_moved_pin bash tests/cases/own/expect_fail.sh release_pin_moved
step square_abstract_fails_on_base_outline bash tests/cases/own/expect_fail.sh square_abstract_outline
step bench_fails_on_flag_last_only bash tests/cases/own/expect_fail.sh flag_last_only
step bench_fails_on_last_511_only bash tests/cases/own/expect_fail.sh last_511_only
step bench_fails_on_segment_early bash tests/cases/own/expect_fail.sh segment_early

# flow through global placement, its checks, equivalence and the early sign-off run
flow=build/flow${RUN:+/$RUN}
step flow make ci-flow
step netlist_figures python3 signoff/scripts/netlist_figures.py "$flow/synth/ntt_engine.synth.v"
step floorplan_fails_on_sram_off_row bash tests/cases/own/expect_fail.sh sram_off_row
step floorplan_fails_on_pin_off_edge bash tests/cases/own/expect_fail.sh pin_off_edge
step floorplan_fails_on_spare_moved bash tests/cases/own/expect_fail.sh spare_moved
step base_digest_fails_on_cell_moved bash tests/cases/own/expect_fail.sh base_cell_moved
step digest_fails_on_changed_wire bash tests/cases/own/expect_fail.sh wire_changed
step flow_check_fails_on_unknown_port bash tests/cases/own/expect_fail.sh unknown_port
step scan_shift python3 signoff/scripts/scan_shift.py --netlist "$flow/placed.v" --out build/ci/scan --scratch build/ci/scan/work
step scan_shift_fails_on_cut_chain bash tests/cases/own/expect_fail.sh cut_chain
step spare_chain_checks_fail_on_spare_off_chain bash tests/cases/own/spare_off_chain.sh
step equivalence make equivalence
step early bash -c 'make --no-print-directory early | tee /dev/stderr | grep -q "^SIGNOFF PARTIAL"'

# the faster grade: its bench runs at 833.3 ps, and its constraints are judged
# early on its synthesized netlist, since CI places only the release 1.0 grade
step signoff_function_1200 bash -c 'signoff run signoff/ntt_engine_1200.toml --only lock,design,bench --out build/ci/signoff_1200 | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PARTIAL"'
step synthesis_1200 make --no-print-directory synth GRADE=1200
step early_1200 bash -c 'signoff run signoff/ntt_engine_1200.toml --early build/flow_1200/synth/ntt_engine.synth.v | tee /dev/stderr | grep -q "^SIGNOFF PARTIAL"'

# the square level: the flow through global placement with its floorplan
# check, which judges its outline, and the early sign-off run on its placed DEF
step flow_square make --no-print-directory ci-flow OUTLINE=square
step floorplan_square_fails_on_stretched_die bash tests/cases/own/expect_fail.sh square_die_stretched
step early_square bash -c 'make --no-print-directory early OUTLINE=square | tee /dev/stderr | grep -q "^SIGNOFF PARTIAL"'

# the 256x32 level: sign-off's function checks on its own RTL, the kit's
# model and the wrapper mutants on the bench, the flow through global
# placement with its floorplan check, equivalence and the early sign-off run
step signoff_function_256x32 bash -c 'signoff run signoff/ntt_engine_256x32.toml --only lock,design,bench --out build/ci/signoff_256x32 | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PARTIAL"'
for case_name in sram_model_or_write sram_halves_swapped_read sram_halves_swapped_write sram_low_enable_off \
    sram_high_enable_off sram_low_write_off sram_high_write_on; do
  step "bench_fails_on_$case_name" bash -c 'eval "$(make --no-print-directory MEMORY=256x32 sram-settings)" &&
    bash tests/cases/own/expect_fail.sh "$0"' "$case_name"
done
step flow_256x32 make --no-print-directory ci-flow MEMORY=256x32
step floorplan_256x32_fails_on_die_past_aspect bash tests/cases/own/expect_fail.sh die_past_aspect
step abstract_256x32_fails_on_die_past_aspect bash tests/cases/own/expect_fail.sh abstract_past_aspect
step equivalence_256x32 make --no-print-directory equivalence MEMORY=256x32
step early_256x32 bash -c 'make --no-print-directory early MEMORY=256x32 | tee /dev/stderr | grep -q "^SIGNOFF PARTIAL"'

echo "CI: ${passed} passed, ${failed} failed${failures:+ (${failures[*]})}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
