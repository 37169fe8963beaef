#!/bin/bash
# Simulator hook for the project's checks

set -euo pipefail
if [ $# -lt 2 ]; then
  echo "simulate.sh: usage: tools/simulate.sh FILELIST TOP [define:N=V] [param:N=V] [gates] [+PLUSARG]"
  exit 2
fi
files=$1
top=$2
shift 2

# Translate the words into poppy's options. A gate netlist runs with the
# kit's cell models but without their timing.
options=()
for word in "$@"; do
  case $word in
    define:*) options+=(-D "${word#define:}") ;;
    param:*) options+=(-G "${word#param:}") ;;
    gates) options+=(-nospecify) ;;
    +*) options+=("$word") ;;
    *) echo "simulate.sh: unknown word $word"; exit 2 ;;
  esac
done

# Run in four states from X, at most two threads
exec poppy sim -f "$files" --top "$top" --threads 2 --build-threads 2 "${options[@]}"
