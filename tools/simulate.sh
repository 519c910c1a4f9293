#!/usr/bin/env bash
# Simulator wrapper

set -u
: "${POPPY:=poppy}"

files=""
top=""
log=""
seed=1
random_module=""
options=()

while [ $# -gt 0 ]; do
  case "$1" in
    --files) files="$2"; shift 2 ;;
    --top) top="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    # Two states from a random start in MODULE, four states from X elsewhere
    --random-start) random_module="$2"; shift 2 ;;
    --define) options+=("+define+$2"); shift 2 ;;
    --plusarg) options+=("+$2"); shift 2 ;;
    --log) log="$2"; shift 2 ;;
    *) echo "usage: tools/simulate.sh --files LIST --top TOP [--seed N] [--random-start MODULE]" \
         "[--define NAME[=VALUE]] [--plusarg WORD] [--log FILE]" >&2; exit 2 ;;
  esac
done

if [ -z "$files" ] || [ -z "$top" ]; then
  echo "simulate: --files and --top are required" >&2
  exit 2
fi
if [ ! -r "$files" ]; then
  echo "simulate: cannot read $files" >&2
  exit 2
fi
if ! command -v "$POPPY" > /dev/null; then
  echo "simulate: $POPPY not found" >&2
  exit 2
fi

options+=(--seed "$seed")
if [ -n "$random_module" ]; then
  options+=("--two-state=random:$seed" --two-state-module "$random_module")
fi

# Run the simulation, keeping the log when asked
if [ -n "$log" ]; then
  "$POPPY" sim -f "$files" --top "$top" "${options[@]}" > "$log" 2>&1
else
  "$POPPY" sim -f "$files" --top "$top" "${options[@]}"
fi
