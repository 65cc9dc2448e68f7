#!/bin/bash
# Own checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_name=${1:?name a case}
own=tests/cases/own
build=build/flow${RUN:+/$RUN}
work=build/ci/own/$case_name
rm -rf "$work"
mkdir -p "$work"

# Hold the SRAM settings of the environment to the macro that a design file
# builds on
sram_settings() {
  local design=$1 macro
  macro=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design") || return 1
  if [ -z "${SRAM_MASTER:-}" ] || [ -z "${SRAM_MODEL:-}" ]; then
    echo "$case_name: FAILED, SRAM_MASTER and SRAM_MODEL, the memory settings of the level, are unset"
    return 1
  elif [ "$SRAM_MASTER" != "$macro" ]; then
    echo "$case_name: FAILED, $design builds on $macro, not on SRAM_MASTER $SRAM_MASTER"
    return 1
  elif [ ! -f "$SRAM_MODEL" ]; then
    echo "$case_name: FAILED, the SRAM model $SRAM_MODEL is missing"
    return 1
  elif ! grep -Eq "^\s*module\s+$macro\b" "$SRAM_MODEL"; then
    echo "$case_name: FAILED, the SRAM model $SRAM_MODEL holds no module $macro"
    return 1
  fi
}

# Build the locked bench in Verilator on a design file's RTL, with one file
# replaced and the SRAM model given
build_bench() {
  local design=$1 original=$2 replacement=$3 model=$4 folder=$5
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    | sed "s#^$original\$#$replacement#" > "$folder/rtl.f"
  grep -qx "$replacement" "$folder/rtl.f" || { echo "no $original in $design"; return 1; }
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -j 4 --Mdir "$folder/obj" -o bench --top-module ntt_engine_tb -Irtl \
    "$model" tb/models/ICGx1_ASAP7_75t_R.v -f "$folder/rtl.f" tb/ntt_engine_tb.sv \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; return 1; }
}

# Run the bench, passing only on its closing BENCH PASS, since the bench
# exits 0 on a failed run too
bench_run=(bash -c '"$@" > "$0" 2>&1; status=$?; cat "$0"; [ $status -eq 0 ] && [ "$(grep -v "^- " "$0" | tail -1)" = "BENCH PASS" ]')

# Derive the bad input and run the check on it
case $case_name in
  ungated)
    command=(python3 signoff/scripts/netlist_figures.py $own/ungated.v)
    expected=('^FAIL: gated share$')
    ;;
  sram_off_row | pin_off_edge)
    python3 $own/derive.py "${case_name//_/-}" "$build/placed.def" "$work/placed.def" || exit 1
    command=(openroad -exit -python flow/check_floorplan.py "$work/placed.def" --config flow/config_1067.mk --netlist "$build/synth/ntt_engine.synth.v")
    if [ "$case_name" = sram_off_row ]; then
      expected=('^FAULT A1 on the north edge')
    else
      expected=('^FAULT ports on their edges \(1 misplaced: s_axis_tdata\[0\]\)')
    fi
    ;;
  square_die_stretched)
    # The square level's placed DEF with its die a tenth wider
    square=build/flow_square${RUN:+/$RUN}
    python3 $own/derive.py die-stretched "$square/placed.def" "$work/placed.def" || exit 1
    command=(openroad -exit -python flow/check_floorplan.py "$work/placed.def" --config flow/config_square.mk --outline square
             --netlist "$square/synth/ntt_engine.synth.v")
    expected=('^FAULT outline 170\.478 x 154\.980 um, 1\.100:1, within 1% of 1\.0:1$')
    ;;
  die_past_aspect)
    # The 256x32 level's placed DEF with the die of 196.992 x 122.31 um: inside
    # its width and height goals, within 1% of 1.6, and past the aspect goal
    placed=build/flow_256x32${RUN:+/$RUN}
    python3 $own/derive.py die-past-aspect "$placed/placed.def" "$work/placed.def" || exit 1
    eval "$(make --no-print-directory MEMORY=256x32 sram-settings)" || exit 1
    command=(openroad -exit -python flow/check_floorplan.py "$work/placed.def" --config flow/config_256x32.mk --memory 256x32
             --limits signoff/ntt_engine_256x32.limits.toml --netlist "$placed/synth/ntt_engine.synth.v")
    expected=('^ok    outline 196\.992 x 122\.310 um, 1\.611:1, within 1% of 1\.6:1$'
              '^FAULT die_aspect 1\.6106 within 1\.59 to 1\.61$')
    ;;
  abstract_past_aspect)
    # Release 1.3's abstract given the die of the aspect case, held to the
    # 256x32 level's goals
    sed 's/^  SIZE 193\.536 BY 120\.96 ;$/  SIZE 196.992 BY 122.31 ;/' signoff/reference/ntt_engine_release_1.3.lef > "$work/abstract.lef"
    grep -q "SIZE 196.992 BY 122.31 ;" "$work/abstract.lef" || { echo "no SIZE line changed"; exit 1; }
    command=(python3 signoff/scripts/compare_derived_abstract.py signoff/reference/ntt_engine_release_1.3.lef
             "$work/abstract.lef" --limits signoff/ntt_engine_256x32.limits.toml)
    expected=('difference: outline aspect 1\.6106 of ntt_engine outside the goal die_aspect \(1\.59 to 1\.61\)'
              '^ABSTRACT FAIL: ')
    ;;
  spare_moved)
    python3 $own/derive.py spare-moved "$build/placed.def" "$work/placed.def" || exit 1
    command=(openroad -exit -python flow/check_floorplan.py "$work/placed.def" --config flow/config_1067.mk --netlist "$build/synth/ntt_engine.synth.v")
    expected=('^FAULT 40 of 41 spare groups hold every kind: wrong in 05$'
              '^FAULT every row position within [0-9.]+ um of a spare group .*, at most 20$')
    ;;
  base_cell_moved)
    python3 flow/base_digest.py "$build/placed.def" --write "$work/base.digest" || exit 1
    python3 $own/derive.py cell-moved "$build/placed.def" "$work/placed.def" || exit 1
    command=(python3 flow/base_digest.py "$work/placed.def" --check "$work/base.digest")
    expected=('^base digest: instances differs' '^base digest: FAIL: .* is not the base of ')
    ;;
  wire_changed)
    # A digest of every layer, as the committed digests hold, of a DEF and of
    # a copy with one wire moved; DIGEST_DEF names a routed DEF in place of the
    # placed one, whose wiring is the power grid alone
    def=${DIGEST_DEF:-$build/placed.def}
    python3 flow/base_digest.py "$def" --all-layers --write "$work/all_layers.digest" || exit 1
    python3 $own/derive.py wire-moved "$def" "$work/moved.def" || exit 1
    command=(python3 flow/base_digest.py "$work/moved.def" --check "$work/all_layers.digest")
    expected=('^base digest: held_shapes differs' '^base digest: FAIL: .* is not the base of ')
    ;;
  unknown_port)
    # Report the placed database again with the bad constraints, into a folder of
    # its own, so that the build's own report stays as it is
    cat constraints/ntt_engine.sdc $own/unknown_port.sdc > "$work/ntt_engine.sdc"
    results=$build/results/asap7/ntt_engine/base
    command=(make --no-print-directory BUILD="$work" RESULTS="$results" SDC="$work/ntt_engine.sdc"
             -o "$results/3_place.odb" check-flow)
    expected=('^FAULT .*s_axis_tkeep' '^1 warnings in the constraints$')
    ;;
  cut_chain)
    python3 $own/derive.py cut-chain "$build/placed.v" "$work/placed.v" || exit 1
    command=(python3 signoff/scripts/scan_shift.py --netlist "$work/placed.v" --out "$work/scan" --scratch "$work/scratch")
    expected=("SI traces to undriven net 1'b0" '^SCAN FAIL: [0-9]+ scan flops on no whole chain$')
    ;;
  unreset_flop)
    patch -s -o - rtl/ntt_ingress.sv $own/ingress_mode_no_reset.patch > "$work/ntt_ingress.sv" || exit 1
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
      | sed "s#^rtl/ntt_ingress.sv\$#$work/ntt_ingress.sv#" > "$work/rtl.f"
    command=(env RTL_FILES="$work/rtl.f" OUT="$work/reset" bash tools/reset_xcheck.sh)
    expected=('never known: .*\.u_ingress\.mode$' '^RESET CHECK FAIL$')
    ;;
  pin_moved)
    command=(python3 signoff/scripts/compare_abstracts.py $own/abstract.lef $own/abstract_pin_moved.lef)
    expected=("difference: pin s_axis_tdata\[0\], line 35: 'RECT 0.0 0.864 0.084 0.888 ;' against 'RECT 0.0 0.96 0.084 0.984 ;'"
              '^ABSTRACT FAIL: 1 differences besides the macro name \(ntt_engine, ntt_engine_1200\)$')
    ;;
  release_pin_moved)
    # Release 1.3's abstract with s_axis_tdata[0] a track higher
    sed '/^  PIN s_axis_tdata\[0\]$/,/^  END s_axis_tdata\[0\]$/s/RECT  0 0.864 0.084 0.888 ;/RECT  0 0.96 0.084 0.984 ;/' \
      signoff/reference/ntt_engine_release_1.3.lef > "$work/ntt_engine.lef"
    command=(python3 signoff/scripts/compare_abstracts.py signoff/reference/ntt_engine_release_1.3.lef "$work/ntt_engine.lef")
    expected=("difference: pin s_axis_tdata\[0\], line 1089: 'RECT 0.0 0.864 0.084 0.888 ;' against 'RECT 0.0 0.96 0.084 0.984 ;'"
              '^ABSTRACT FAIL: 1 differences besides the macro name \(ntt_engine, ntt_engine\)$')
    ;;
  square_abstract_outline)
    # Release 1.3's abstract as its own derived level, whose outline is not square
    command=(python3 signoff/scripts/compare_derived_abstract.py signoff/reference/ntt_engine_release_1.3.lef
             signoff/reference/ntt_engine_release_1.3.lef --limits signoff/ntt_engine_square.limits.toml)
    expected=('difference: outline width 193\.536 um of ntt_engine outside the goal die_width_um \('
              'difference: outline height 120\.96 um of ntt_engine outside the goal die_height_um \('
              '^ABSTRACT FAIL: 2 differences of ntt_engine against ntt_engine$')
    ;;
  hold_excess)
    # Four hold buffers in two runs, one of which keeps 35 ps without its buffers
    cp $own/hold_excess/*.tsv "$work/"
    command=(python3 signoff/scripts/hold_excess.py --signoff $own/hold_excess/tiny --def $own/hold_excess/layout.def
             --netlist $own/hold_excess/netlist.v --work "$work" --reuse)
    expected=('^HOLD EXCESS FAIL: 2 of 4 hold buffers \(50\.0%\) are excess')
    ;;
  missing_activity)
    command=(python3 signoff/scripts/power_ratios.py --activity "idle=$own/missing.saif"
             --out "$work/power" --scratch "$work/scratch")
    expected=('^POWER FAIL: .*missing\.saif is missing$')
    ;;
  flag_last_only | last_511_only | segment_early)
    # The bench and cases on the RTL with another egress: one that puts a
    # tile's flag on its last result beat alone, one that sets TLAST on a
    # tile's result beat 511 alone, or one whose segments end a beat early
    case $case_name in
      flag_last_only)
        patch -s --fuzz=0 -o - rtl/ntt_egress.sv $own/egress_flag_last_only.patch > "$work/ntt_egress.sv" || exit 1
        expected=('^FLAG ERROR cycle [0-9]+: m_axis_tuser\[1\] 0 on result beat 0 of flagged tile [0-9]+, not 1 \(eco1 rule\)$'
                  '^FLAG MONITOR FAIL: [0-9]+ egress beats against the eco1 flag rule$')
        ;;
      last_511_only)
        patch -s --fuzz=0 -o - rtl/ntt_egress.sv $own/egress_last_511_only.patch > "$work/ntt_egress.sv" || exit 1
        expected=('^TLAST ERROR cycle [0-9]+: m_axis_tlast 0 on result beat 127 of tile [0-9]+, not 1 \(eco2 rule\)$'
                  '^TLAST MONITOR FAIL: [0-9]+ egress beats against the eco2 TLAST rule$')
        ;;
      segment_early)
        patch -s --fuzz=0 -o - rtl/ntt_egress.sv $own/egress_segment_early.patch > "$work/ntt_egress.sv" || exit 1
        expected=('^TLAST ERROR cycle [0-9]+: m_axis_tlast 1 on result beat 126 of tile [0-9]+, not 0 \(eco2 rule\)$'
                  '^TLAST MONITOR FAIL: [0-9]+ egress beats against the eco2 TLAST rule$')
        ;;
    esac
    expected+=('^BENCH FAIL$')
    sram_settings design.json || exit 1
    build_bench design.json rtl/ntt_egress.sv "$work/ntt_egress.sv" "$SRAM_MODEL" "$work" || exit 1
    command=("${bench_run[@]}" "$work/run.log" "$work/obj/bench" +test=eco2_segments +cases=tests/cases)
    ;;
  sram_model_or_write)
    # The 256x32 level's RTL on the kit's model of its macro, which ORs a
    # written word into the old one, once the same run on the project's
    # model has passed
    design=design_256x32.json
    wrapper=rtl/ntt_sram_256x32.sv
    sram_settings $design || exit 1
    echo "$case_name: the bench on $SRAM_MODEL, +test=entry0"
    mkdir -p "$work/model"
    build_bench $design $wrapper $wrapper "$SRAM_MODEL" "$work/model" || exit 1
    if ! "${bench_run[@]}" "$work/model/run.log" "$work/model/obj/bench" +test=entry0 +cases=tests/cases > /dev/null; then
      tail -5 "$work/model/run.log"
      echo "$case_name: FAILED, the bench fails on the project's model too"
      exit 1
    fi
    echo "$case_name: BENCH PASS on $SRAM_MODEL"
    kit_model=$FLOW_HOME/platforms/asap7/verilog/$SRAM_MASTER.v
    [ -f "$kit_model" ] || { echo "$case_name: FAILED, the kit's model $kit_model is missing"; exit 1; }
    build_bench $design $wrapper $wrapper "$kit_model" "$work" || exit 1
    command=("${bench_run[@]}" "$work/run.log" "$work/obj/bench" +test=entry0 +cases=tests/cases)
    expected=('^ERROR cycle [0-9]+: egress beat [0-9]+: got .*, expected '
              '^run entry0: [0-9]+ cycles, .*, [1-9][0-9]* errors$' '^BENCH FAIL$')
    ;;
  sram_halves_swapped_read | sram_halves_swapped_write | sram_low_enable_off | sram_high_enable_off | \
  sram_low_write_off | sram_high_write_on)
    # The 256x32 level's RTL with its two macros joined wrongly in the SRAM
    # wrapper
    design=design_256x32.json
    sram_settings $design || exit 1
    patch -s --fuzz=0 -o - rtl/ntt_sram_256x32.sv $own/$case_name.patch > "$work/ntt_sram.sv" || exit 1
    build_bench $design rtl/ntt_sram_256x32.sv "$work/ntt_sram.sv" "$SRAM_MODEL" "$work" || exit 1
    command=("${bench_run[@]}" "$work/run.log" "$work/obj/bench" +test=entry0 +cases=tests/cases)
    expected=('^ERROR cycle [0-9]+: egress beat [0-9]+: got .*, expected '
              '^run entry0: [0-9]+ cycles, .*, [1-9][0-9]* errors$' '^BENCH FAIL$')
    ;;
  *)
    echo "unknown case $case_name"
    exit 1
    ;;
esac

echo "$case_name: ${command[*]}"
"${command[@]}" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
echo "$case_name: the check exited with status $status"

# Pass only on a failure with the expected messages
if [ $status -eq 0 ]; then
  echo "$case_name: FAILED, the check passed its bad input"
  exit 1
fi
for pattern in "${expected[@]}"; do
  if ! grep -Eq -- "$pattern" "$work/check.log"; then
    echo "$case_name: FAILED, the check failed without the message /$pattern/"
    exit 1
  fi
done
echo "$case_name: failed as expected"
