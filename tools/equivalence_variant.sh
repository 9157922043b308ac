#!/usr/bin/env bash
# Equivalence of the power variant and the frozen RTL (eqcheck)

set -uo pipefail

project=$(pwd)
kind=${1:?unit or mutant}
case $kind in
    unit)
        unit=${2:?module name}
        patch=${3:-}
        ;;
    mutant)
        patch=${2:?mutant patch}
        unit=${3:?module name}
        ;;
    *)
        echo "usage: $0 unit NAME [PATCH] | mutant PATCH NAME" >&2
        exit 10
        ;;
esac

threads=${EQV_THREADS:-4}
budget=${EQV_BUDGET_S:-900}
job_name=${EQV_JOB:-$unit}
work_root=${EQV_WORK:-build/equivalence_variant}
label="equivalence-variant $job_name"

say() { echo "$label: $*"; }

mkdir -p "$work_root" || { say "FAILED: cannot make $work_root"; exit 10; }
work_root=$(readlink -f "$work_root")
summary_file=${EQV_SUMMARY:-$work_root/summary.txt}

fail_setup() {
    say "FAILED: $*"
    echo "$job_name | could not run | 0 s | $*" >> "$summary_file"
    exit 10
}

# List the clocks and resets of each module, the resets active low and synchronous. Only the block
# and config_transfer have two clock domains, but lms_update and alignment take the group clock as a
# second clock input.
case $unit in
    echo_canceller)  clocks="dsp_clk hclk";        resets="dsp_rst_n hresetn" ;;
    config_transfer) clocks="dsp_clk hclk";        resets="dsp_reset_n hresetn" ;;
    lms_update)      clocks="clk group_clk";       resets="rst_n" ;;
    alignment)       clocks="clk group_clk";       resets="rst_n" ;;
    history_memory | tap_products | phase_nco | echo_power)
                     clocks="clk";                 resets="rst_n" ;;
    *) fail_setup "no clocks are listed for module $unit" ;;
esac
reset_cycles=${EQV_RESET_CYCLES:-8}

# Resolve the working folder, which the checker refuses to reach through a symbolic link
work=$work_root/$job_name
rm -rf "$work"
mkdir -p "$work/inputs/rtl" || fail_setup "cannot make $work"
inputs=$work/inputs
say "working folder $work, $threads threads, budget $budget s"

# Check the inputs
[ -n "${EQV_LIBS:-}" ] || fail_setup "no libraries: the technology set-up (make platform) has not been run"
for library in $EQV_LIBS; do
    [ -f "$library" ] || fail_setup "library $library is missing"
done
[ -n "${EQV_FROZEN:-}" ] && [ -n "${EQV_VARIANT:-}" ] || fail_setup "no RTL file lists"
if [ -n "$patch" ]; then
    [ -f "$patch" ] || fail_setup "patch $patch is missing"
    patch=$(readlink -f "$patch")
fi

# Pick the candidate's files: the variant's, or the frozen ones for a mutant
golden_files=()
for source in $EQV_FROZEN; do
    golden_files+=("$project/$source")
done
candidate_files=()
if [ "$kind" = unit ]; then
    for source in $EQV_VARIANT; do
        candidate_files+=("$project/$source")
    done
else
    candidate_files=("${golden_files[@]}")
fi

# Apply the patch to a copy of the file that it names
if [ -n "$patch" ]; then
    target=$(awk '/^\+\+\+ / {sub(/^b\//, "", $2); print $2; exit}' "$patch")
    [ -n "$target" ] || fail_setup "no target file in $(basename "$patch")"
    copy=$inputs/rtl/$(basename "$target")
    cp "$project/$target" "$copy"
    patch --quiet --no-backup-if-mismatch "$copy" < "$patch" > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail_setup "$(basename "$patch") does not apply to $target"; }
    found=0
    for index in "${!candidate_files[@]}"; do
        if [ "${candidate_files[$index]}" = "$project/$target" ]; then
            candidate_files[$index]=$copy
            found=1
        fi
    done
    ((found)) || fail_setup "$target is not in the candidate's file list"
    say "candidate patched with $(basename "$patch"): $(head -1 "$patch")"
fi

library_options=()
for library in $EQV_LIBS; do
    library_options+=(--lib "$library")
done

# Give the frozen module the ports that the variant added, unconnected, because the checker pairs the
# tops port by port. The wrapper takes the variant's port list and connects the frozen module by name.
golden_top=$unit
candidate_module=$(grep -l -E "^module $unit\b" "${candidate_files[@]}" | head -1)
golden_module=$(grep -l -E "^module $unit\b" "${golden_files[@]}" | head -1)
[ -n "$candidate_module" ] && [ -n "$golden_module" ] || fail_setup "module $unit not found"
candidate_ports=$(sed -n "/^module $unit\b/,/^);/p" "$candidate_module" | grep -oE '\b(input|output)\b[^,;]*' \
    | awk '{print $NF}' | sort)
golden_ports=$(sed -n "/^module $unit\b/,/^);/p" "$golden_module" | grep -oE '\b(input|output)\b[^,;]*' \
    | awk '{print $NF}' | sort)
added=$(comm -13 <(echo "$golden_ports") <(echo "$candidate_ports") | tr '\n' ' ')
if [ -n "${added// /}" ]; then
    golden_top=${unit}_golden
    {
        echo "// Frozen $unit with the ports of the variant (written by tools/equivalence_variant.sh)"
        sed -n "/^module $unit\b/,/^);/p" "$candidate_module" | sed "s/^module $unit\b/module $golden_top/"
        echo "  $unit u_frozen (.*);"
        echo "endmodule"
    } > "$inputs/golden_ports.sv"
    golden_files+=("$inputs/golden_ports.sv")
    say "the variant adds ports ${added% }, left unconnected on the frozen module"
fi

# Write the golden as a reference of the frozen RTL
say "writing the reference of the frozen $unit"
"${SYNTH_EXE:-gatesyn}" ref --top "$golden_top" "${library_options[@]}" --threads "$threads" \
    --findings "$inputs/golden.findings" -o "$inputs/golden.v" "${golden_files[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; fail_setup "the reference was not written"; }
grep -E '^(x|z|undriven|latch|async|full_case|parallel_case|stop) ' "$inputs/golden.findings" | sed "s/^/$label: finding: /"

# Synthesize the candidate, since the checker reads gates alone on that side
say "synthesizing the candidate $unit"
start=$SECONDS
"${SYNTH_EXE:-gatesyn}" --top "$unit" "${library_options[@]}" --threads "$threads" --period 1000 \
    --registers keep --same-polarity --provable --stages "$inputs/stages" -o "$inputs/candidate.v" \
    "${candidate_files[@]}" > "$work/synthesis.log" 2>&1 \
    || { tail -20 "$work/synthesis.log"; fail_setup "the candidate was not synthesized"; }
cells=$(grep -cE '_ASAP7_75t_|^ *fakeram' "$inputs/candidate.v")
gates=$(grep -c 'ICGx2_ASAP7_75t_R' "$inputs/candidate.v")
say "candidate of $cells cells, $gates clock gates, in $((SECONDS - start)) s"

# Write the job
quoted() { for word in "$@"; do printf "'%s', " "$word"; done | sed 's/, $//'; }
reset_map=$(for reset in $resets; do printf "%s: 0, " "$reset"; done | sed 's/, $//')
control_rule=""
[ "$(echo $clocks | wc -w)" -gt 1 ] && control_rule="control_rule: off"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/golden.v', 'inputs/golden.v.boxes']
  - ['inputs/candidate.v', 'inputs/golden.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$unit'
liberty_files: [$(quoted $EQV_LIBS)]
registers: free
mode: reset
reset: {$reset_map}
reset_cycles: $reset_cycles
clock: [$(quoted $clocks)]
clock_gates: as_enables
constants: {scan_en: 0}
coarse_cells: true
golden_x: free
$control_rule
$(printf '%b' "${EQV_EXTRA_KEYS:-}")
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the checker, and stop it past its budget if it does not stop itself
cd "$work" || fail_setup "cannot enter $work"
say "checker started: mode reset, registers free, reset $(echo $resets | tr ' ' ',') for $reset_cycles cycles"
start=$SECONDS
timeout --kill-after=30 $((budget + 120)) "${EQUIV_EXE:-eqcheck}" --config job.yaml > checker.log 2>&1 &
checker=$!
next=60
while kill -0 "$checker" 2>/dev/null; do
    sleep 2
    if ((SECONDS - start >= next)); then
        say "checker running, $((SECONDS - start)) s"
        next=$((next + 60))
    fi
done
wait "$checker"
code=$?
elapsed=$((SECONDS - start))

verdict_line=$(grep -m1 'Verdict:' checker.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //')
[ -n "$verdict_line" ] && say "$verdict_line"
grep -E 'Found difference' checker.log | head -3 | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | sed "s/^/$label: /"

case $code in
    0) verdict="equal" ;;
    1) verdict="not equal" ;;
    2) verdict="no answer" ;;
    3 | 4) verdict="refused" ;;
    124 | 137) verdict="no answer, stopped past the budget" ;;
    *) verdict="not run (exit $code)" ;;
esac

# Name the keys that the pass line lets off
let_off=""
if [ "$code" -eq 0 ]; then
    let_off=$(echo "$verdict_line" | grep -oE 'mode [a-z]+|registers free|constants|from a reset|settle_on: [a-z_]+|unset_registers: [a-z_]+|coarse_cells: [a-z]+|clock_gates: [a-z_]+|control_rule: off|control rule is a best-effort guard|crossings: [a-z_]+|golden_x: [a-z_]+' \
        | sed -e 's/^mode /mode: /' -e 's/^registers free/registers: free/' -e 's/^from a reset/reset, reset_cycles/' \
              -e 's/^control rule is a best-effort guard/control_rule (best effort)/' | paste -sd ',' | sed 's/, */, /g')
fi
summary="$job_name | $verdict | $elapsed s | exit $code | ${let_off:-none}"
say "SUMMARY $summary"
echo "$summary" >> "$summary_file"

exit "$code"
