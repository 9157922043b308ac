#!/usr/bin/env bash
# Equivalence of the placed netlist and the RTL

set -uo pipefail

project=$(pwd)
work=${EQUIV_WORK:-build/equivalence}
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-600}
damage=${EQUIV_DAMAGE:-}
status_file=$project/build/equivalence/STATUS.txt
label=equivalence
[ -n "$damage" ] && label=equivalence-rejects

say() { echo "$label: $*"; }
record() { echo "$(date -u +%FT%TZ) $label: $*" >> "$status_file"; }

# Exit with 10 when the check cannot be set up, which is no code of the checker's
fail_setup() {
    say "FAILED: $*"
    record "could not run: $*"
    exit 10
}

# Resolve the working folder, which the checker refuses to reach through a symbolic link
mkdir -p "$work/inputs" "$(dirname "$status_file")" || fail_setup "cannot make $work"
work=$(readlink -f "$work")
inputs=$work/inputs
say "working folder $work, $threads threads, budget $budget s"

# Check the inputs
[ -n "${EQUIV_LIBS:-}" ] || fail_setup "no libraries: the technology set-up (make platform) has not been run"
[ -n "${EQUIV_SOURCES:-}" ] || fail_setup "no RTL sources listed"
for library in $EQUIV_LIBS; do
    [ -f "$library" ] || fail_setup "library $library is missing"
done
db=$EQUIV_DB
if [ ! -f "$db" ]; then
    fail_setup "no placed database at $db: run make place or make ci-flow first"
fi
if [ -n "$damage" ]; then
    [ -f "$damage" ] || fail_setup "damage script $damage is missing"
    damage=$(readlink -f "$damage")
fi

# Say whether the RTL was edited after the placed database was written. A released layout is older
# than any new checkout, so its proof takes the digests of the layout instead (EQUIV_AGE_NOTE=0).
db_time=$(date -u -r "$db" +%FT%TZ)
stale=()
if [ "${EQUIV_AGE_NOTE:-1}" = 1 ]; then
    for source in $EQUIV_SOURCES; do
        [ "$source" -nt "$db" ] && stale+=("$source")
    done
fi
if [ "${EQUIV_AGE_NOTE:-1}" != 1 ]; then
    say "dates of the database ($db_time) and the RTL not compared"
elif ((${#stale[@]})); then
    edited="${stale[*]:0:4}"
    ((${#stale[@]} > 4)) && edited="$edited and $((${#stale[@]} - 4)) more"
    say "NOTE: the placed database ($db_time) is older than ${#stale[@]} RTL files: $edited"
    say "NOTE: a difference is then expected from the RTL edits and is no fault of the layout flow"
    record "placed database of $db_time is older than the RTL ($edited)"
else
    say "placed database of $db_time is newer than every RTL file"
fi

# Copy the database, and copy again if the layout flow was writing it meanwhile
rm -f "$inputs"/*.v "$inputs"/*.v.boxes "$inputs"/*.findings "$inputs/placed.odb"
for attempt in 1 2 3; do
    before=$(stat -c '%s %Y' "$db")
    cp "$db" "$inputs/placed.odb"
    after=$(stat -c '%s %Y' "$db")
    age=$(( $(date +%s) - $(stat -c %Y "$db") ))
    [ "$before" = "$after" ] && [ "$age" -ge 5 ] && break
    say "the placed database is being written, retrying in 20 s"
    rm -f "$inputs/placed.odb"
    sleep 20
done
[ -f "$inputs/placed.odb" ] || fail_setup "the placed database kept changing while it was copied"

# Write the netlist and its copy without scan outputs
say "writing the netlist from $(basename "$db")"
EQUIV_INPUTS=$inputs EQUIV_DAMAGE=$damage \
    "${PNR_EXE:-laypnr}" -exit -no_init -threads "$threads" "$project/tools/equivalence.tcl" \
    > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail_setup "the netlist was not written"; }
grep -E '^(equivalence|bad_netlist):' "$work/netlist.log"
[ -s "$inputs/net.v" ] || fail_setup "the netlist was not written"

# Write the reference from the RTL, without the scan outputs
say "writing the reference from $(echo $EQUIV_SOURCES | wc -w) RTL files"
library_options=()
for library in $EQUIV_LIBS; do
    library_options+=(--lib "$library")
done
sources=()
for source in $EQUIV_SOURCES; do
    sources+=("$project/$source")
done
"${SYNTH_EXE:-gatesyn}" ref --top "$EQUIV_TOP" "${library_options[@]}" --remove-port scan_out \
    --threads "$threads" --findings "$inputs/ref.findings" -o "$inputs/ref.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; fail_setup "the reference was not written"; }
[ -s "$inputs/ref.v" ] || fail_setup "the reference was not written"
say "reference findings: $(awk '{print $1}' "$inputs/ref.findings" | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}' | sed 's/, $//')"
grep -E '^(x|z|undriven|latch|async|full_case|parallel_case|stop) ' "$inputs/ref.findings" | sed "s/^/$label: finding: /"

# Take the synthesis stages as hints. The checker believes nothing in them, so stages of another
# synthesis than the one placed only cost time.
hints=""
rm -rf "$inputs/stages"
if [ -d "${EQUIV_STAGES:-}" ]; then
    cp -r "$EQUIV_STAGES" "$inputs/stages"
    hints="hints: ['inputs/stages']"
    if [ "$EQUIV_STAGES" -nt "$db" ]; then
        say "NOTE: the synthesis stages are newer than the placed database, so they may not fit it"
    fi
fi

# Write the job
library_list=$(for library in $EQUIV_LIBS; do printf "'%s', " "$library"; done | sed 's/, $//')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['dsp_clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
$hints
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the checker, and stop it past its budget if it does not stop itself
say "checker started on $(grep -c '_ASAP7_75t_\|^ fakeram' "$inputs/net.v") cells"
cd "$work" || fail_setup "cannot enter $work"
rm -f report.json eqcheck.log
start=$SECONDS
timeout --kill-after=30 $((budget + 120)) "${EQUIV_EXE:-eqcheck}" --config job.yaml > checker.log 2>&1 &
checker=$!
next=30
while kill -0 "$checker" 2>/dev/null; do
    sleep 2
    if (( SECONDS - start >= next )); then
        say "checker running, $((SECONDS - start)) s"
        next=$((next + 30))
    fi
done
wait "$checker"
code=$?
elapsed=$((SECONDS - start))
grep -E 'Verdict|Found difference|diagnosis: suspect|error|ERROR' checker.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | sed "s/^/$label: /"

case $code in
    0) reason="equivalent" ;;
    1) reason="NOT equivalent" ;;
    2) reason="no answer within the budget or the search, which counts as a failure" ;;
    3) reason="the checker refused the netlist" ;;
    4) reason="the checker refused the job, a library or the reference" ;;
    5) reason="the checker could not run" ;;
    124 | 137) reason="the checker was stopped after $elapsed s, past its budget" ;;
    *) reason="the checker ended with exit $code" ;;
esac
if [ "$code" -ne 0 ] && ((${#stale[@]})); then
    reason="$reason (the placed database is older than the RTL)"
fi
say "exit $code after $elapsed s: $reason"
record "$(basename "$db") of $db_time: exit $code after $elapsed s, $reason"

# Pass the checker's code on, so that a difference (1) can be told from no answer (2)
exit "$code"
