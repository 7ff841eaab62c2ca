#!/bin/bash
# Sign-off power at both levels over the whole workload run, from the project's root.
# Usage: scripts/power_whole.sh OUT [THREADS] [pipe|top|both]
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: $0 OUT [THREADS] [pipe|top|both]" >&2
    exit 2
fi
out=$(realpath -m "$1")
threads=${2:-4}
levels=${3:-both}
mkdir -p "$out"

# whole-run copy of a configuration
# The copy drops the window of [power] and keeps the level's name, so that the locked
# limits still resolve. It stays under build/, since signoff/ holds the configurations of
# the window. Lines given after the copy's name go into its [power] table.
whole_copy() {
    local level=$1 copy=$2
    shift 2
    {
        echo "name = \"$level\""
        awk -v extra="$(printf '%s\n' "$@")" '
            /^\[/ { table = $0 }
            table == "[power]" && /^(from_ns|to_ns) *=/ { next }
            { print }
            $0 == "[power]" && extra != "" { print extra; extra = "" }
        ' signoff/$level.toml
    } > "$copy"
    if grep -Eq '^(from_ns|to_ns) *=' "$copy"; then
        echo "power whole: $copy still holds a window" >&2
        exit 1
    fi
    signoff validate "$copy"
}

# one level's run, which must pass, and its power in mW into FIGURE
run_power() {
    local copy=$1 run=$2 figure=$3
    signoff run "$copy" --only power -j "$threads" --out "$run" | tee "$run.log"
    grep -q '^PASS  power' "$run.log"
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' "$run/report.json" > "$figure"
}

# partition first, since the top counts each partition at its figure
if [ "$levels" != top ]; then
    whole_copy oam_pipe "$out/oam_pipe.toml"
    run_power "$out/oam_pipe.toml" "$out/pipe" "$out/pipe_mw"
    echo "power whole: oam_pipe $(cat "$out/pipe_mw") mW"
fi
[ "$levels" = pipe ] && exit 0

# A run of the power check alone does not record the partition's GDS among its inputs,
# so the top cannot take the partition's run as its level. It counts each partition
# through power.macro_mw instead.
if [ ! -s "$out/pipe_mw" ]; then
    echo "power whole: no partition figure in $out/pipe_mw, run the partition first" >&2
    exit 1
fi
pipe_mw=$(cat "$out/pipe_mw")
whole_copy oam_stamper "$out/oam_stamper.toml" "macro_mw.oam_pipe = $pipe_mw"
grep -q "^macro_mw.oam_pipe = $pipe_mw\$" "$out/oam_stamper.toml"
run_power "$out/oam_stamper.toml" "$out/top" "$out/top_mw"
echo "power whole: oam_stamper $(cat "$out/top_mw") mW, each partition counted at $pipe_mw mW"
