#!/usr/bin/env bash
set -euo pipefail

top=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Netlists are simulated from X with their specify blocks off, so the kit's
# cell models act with zero delay and hold no timing checks. The simulator
# exits 1 on $error, a failed assertion or a compile error.
${POPPY:-poppy} sim --threads "${SIM_THREADS:-4}" -nospecify --top "$top" "$@" > "$log" 2>&1
