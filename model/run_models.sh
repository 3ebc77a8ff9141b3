#!/usr/bin/env bash
# Protocol model checks

set -u

usage() {
    echo "usage: $0 [--planted NAME] [--liveness] [--list]" >&2
    echo "  --planted NAME  check the model with one planted fault and expect it to fail" >&2
    echo "  --liveness      check only the models with an optional liveness property, with it" >&2
    echo "  --list          list the planted faults" >&2
    exit 2
}

model_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(dirname "$model_dir")
build_dir=${MODEL_BUILD_DIR:-$repo_dir/build/murphi}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=2
models="tsb_messages tsb_bank_pipeline"

# Read the options
planted=""
liveness=""
while [ $# -gt 0 ]; do
    case "$1" in
        --planted)
            [ $# -ge 2 ] || usage
            planted=$2
            shift 2
            ;;
        --liveness)
            liveness=yes
            shift
            ;;
        --list)
            grep -H -o '^  PLANT_[A-Z_]*' "$model_dir"/*.m \
                | sed 's|.*/\(.*\)\.m:  PLANT_\(.*\)|\2 \1|' \
                | tr 'A-Z' 'a-z' \
                | awk '{ printf "%-28s %s\n", $1, $2 }'
            exit 0
            ;;
        *)
            usage
            ;;
    esac
done

# Check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool is not installed (apt-get install rumur gcc coreutils)" >&2
        exit 1
    fi
done
mkdir -p "$build_dir" || { echo "FAIL: cannot create $build_dir" >&2; exit 1; }

# Pick the model that holds the planted fault
if [ -n "$planted" ]; then
    constant="PLANT_$(echo "$planted" | tr 'a-z' 'A-Z')"
    models=""
    for file in "$model_dir"/*.m; do
        if grep -q "^  $constant: false;" "$file"; then
            models=$(basename "$file" .m)
        fi
    done
    if [ -z "$models" ]; then
        echo "FAIL: no model has the planted fault $planted (see --list)" >&2
        exit 1
    fi
fi

# Keep the models that have the optional liveness property
if [ -n "$liveness" ]; then
    selected=""
    for model in $models; do
        if grep -q "^  CHECK_LIVENESS: false;" "$model_dir/$model.m"; then
            selected="$selected $model"
        fi
    done
    models=$selected
    if [ -z "$models" ]; then
        echo "FAIL: no selected model has an optional liveness property" >&2
        exit 1
    fi
fi

# Set a constant to true in the copy of the model
set_constant() {
    sed -i "s/^  $1: false;/  $1: true;/" "$work/model.m"
    grep -q "^  $1: true;" "$work/model.m"
}

failures=0
for model in $models; do
    source_file=$model_dir/$model.m
    work=$build_dir/$model${planted:+_$planted}${liveness:+_liveness}
    mkdir -p "$work"
    if [ ! -f "$source_file" ]; then
        echo "FAIL: $model: $source_file is missing"
        failures=$((failures + 1))
        continue
    fi

    # Set the planted constant in a copy of the model
    cp "$source_file" "$work/model.m"
    if [ -n "$planted" ]; then
        if ! set_constant "$constant"; then
            echo "FAIL: $model: could not set $constant"
            failures=$((failures + 1))
            continue
        fi
        echo "== $model with planted fault $planted"
    else
        echo "== $model"
    fi
    if [ -n "$liveness" ]; then
        if ! set_constant CHECK_LIVENESS; then
            echo "FAIL: $model: could not set CHECK_LIVENESS"
            failures=$((failures + 1))
            continue
        fi
        echo "   with the optional liveness property"
    fi

    # Generate and compile the verifier
    echo "   generating the verifier"
    if ! rumur --threads "$threads" --output "$work/verifier.c" "$work/model.m" >"$work/rumur.log" 2>&1; then
        cat "$work/rumur.log"
        echo "FAIL: $model: rumur rejected the model"
        failures=$((failures + 1))
        continue
    fi
    echo "   compiling"
    if ! cc -std=c11 -O2 -mcx16 -o "$work/verifier" "$work/verifier.c" -lpthread >"$work/cc.log" 2>&1; then
        cat "$work/cc.log"
        echo "FAIL: $model: the verifier did not compile"
        failures=$((failures + 1))
        continue
    fi

    # Run the verifier
    echo "   checking with $threads threads, limit ${time_limit}s, log $work/check.log"
    start=$(date +%s)
    timeout "$time_limit" "$work/verifier" >"$work/check.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/check.log" | tail -1)
    message=$(grep -A2 'error trace for the error' "$work/check.log" | sed -n 3p | sed 's/^[[:space:]]*//')

    # Take a liveness failure's trace, which has no error trace heading
    if [ -z "$message" ]; then
        message=$(grep -m1 'liveness property .* violated' "$work/check.log" | sed 's/^[[:space:]]*//')
    fi

    if [ "$status" -eq 124 ]; then
        echo "FAIL: $model: no result within ${time_limit}s"
        failures=$((failures + 1))
    elif [ -n "$planted" ]; then
        if grep -q 'error(s) found' "$work/check.log" && [ "$status" -ne 0 ]; then
            sed -n '/error trace for the error/,/End of the error trace/p' "$work/check.log" >"$work/counterexample.txt"
            if [ ! -s "$work/counterexample.txt" ]; then
                sed -n '/liveness property .* violated/,/^=====/p' "$work/check.log" >"$work/counterexample.txt"
            fi
            echo "   counterexample in $work/counterexample.txt ($(grep -c 'fired\.$' "$work/counterexample.txt") steps)"
            echo "   $message"
            echo "CAUGHT: $model: planted fault $planted fails after ${seconds}s, $explored"
        else
            echo "FAIL: $model: planted fault $planted was not caught ($explored)"
            failures=$((failures + 1))
        fi
    elif [ "$status" -eq 0 ] && grep -q 'No error found' "$work/check.log"; then
        echo "PASS: $model: ${seconds}s, $explored"
    else
        [ -n "$message" ] && echo "   $message"
        echo "FAIL: $model: status $status after ${seconds}s, see $work/check.log"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "model checks: $failures failed"
    exit 1
fi
if [ -n "$planted" ]; then
    echo "model checks: planted fault $planted caught"
else
    echo "model checks: all passed"
fi
