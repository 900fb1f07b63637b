#!/usr/bin/env bash
# usage: stage.sh STAMP INPUT... -- OUTPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of the inputs' content, the command and the tools,
# and every output exists. Dates play no part, so a fresh checkout of the same content reruns nothing.
set -euo pipefail

stamp=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
outputs=()
while [ "$1" != "--" ]; do
  outputs+=("$1")
  shift
done
shift

tools="$(openroad -version) $(yosys -V)"
command_line="$*"
hash=$(
  {
    echo "$tools"
    echo "${command_line//$PWD/.}"
    for input in "${inputs[@]}"; do
      echo "$input"
      sha256sum <"$input"
    done
  } | sha256sum | cut -d ' ' -f 1
)

name=$(basename "$stamp")
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=no
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ]; then
  echo "$name: up to date"
  exit 0
fi

# STAGE_ADOPT=1 records the hash for outputs that exist without running the command, for a
# change to the rules that leaves every stage's real inputs as they were.
if [ "${STAGE_ADOPT:-0}" = 1 ] && [ $current = no ]; then
  for output in "${outputs[@]}"; do
    [ -e "$output" ] || { echo "$name: $output is missing, nothing adopted" >&2; exit 1; }
  done
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" >"$stamp"
  echo "$name: adopted"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "$name: $output was not written" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$stamp")"
echo "$hash" >"$stamp"
echo "$name: $(($(date +%s) - start)) s" | tee -a "$(dirname "$stamp")/times.txt"
