#!/usr/bin/env bash
# ==========================================================================
# stage.sh
# Runs one flow stage when the content of its inputs changed
# ==========================================================================
set -euo pipefail

name=$1
tool=$2
script=$3
shift 3
inputs=("$@")

build=${FLOW_BUILD:-build/$FLOW_BLOCK}
mkdir -p "$build/stamps" "$build/logs" "$build/reports"
stamp=$build/stamps/$name
log=$build/logs/$name.log

# Key over the tool, the stage script and every input's content
for input in "$script" "${inputs[@]}"; do
    [ -f "$input" ] || { echo "$name: missing input $input"; exit 1; }
done
key=$( { echo "$tool"; sha256sum "$script" "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "$name: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
echo "$name: running ($log)"
start=$(date +%s)
case $tool in
    yosys)    command=(yosys -c "$script") ;;
    openroad) command=(openroad -no_init -no_splash -exit "$script") ;;
    *)        echo "$name: unknown tool $tool"; exit 1 ;;
esac
if ! "${command[@]}" >"$log" 2>&1; then
    tail -n 30 "$log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s"
    exit 1
fi
if grep -E '^\[ERROR|^ERROR:' "$log"; then
    echo "$name: FAILED, errors in the log"
    exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$name $seconds" >>"$build/logs/times.txt"
echo "$key" >"$stamp"
echo "$name: done in $seconds s"
