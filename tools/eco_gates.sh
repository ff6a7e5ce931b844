#!/bin/sh
# eqcheck on each gated endpoint's pair of netlists; a gate that is not proved
# equal has its endpoint added to the exclusion list and the script fails
set -u
proofs=$(realpath "$1")
excluded=$2
shift 2
libraries=$(printf "'%s', " "$@" | sed 's/, $//')
failed=0
: > "$proofs/verdicts.txt"
while read -r case endpoint; do
    [ -n "$case" ] || continue
    cat > "$proofs/$case/gate.yaml" <<YAML
input_paths:
  - ['in/gold.v']
  - ['in/gate.v']
verilog_design1_top: 'patch'
verilog_design2_top: 'patch'
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
threads: 4
budget_wall_s: 120
report_json: 'gate.report.json'
log_file: 'gate.log'
YAML
    if (cd "$proofs/$case" && eqcheck --config gate.yaml > eqcheck.log 2>&1); then
        echo "$case $endpoint EQUIVALENT" >> "$proofs/verdicts.txt"
    else
        echo "$case $endpoint $(grep -o 'Verdict: [A-Z-]*' "$proofs/$case/eqcheck.log" | tail -n 1)" >> "$proofs/verdicts.txt"
        for item in $endpoint; do
            echo "$item" >> "$excluded"
        done
        failed=1
    fi
done < "$proofs/index.txt"
echo "eco gates: $(grep -c ' EQUIVALENT$' "$proofs/verdicts.txt") of $(grep -c . "$proofs/index.txt") proved"
exit $failed
