#!/bin/bash
# ECO round ROUND of a level whose ROUNDS_FILE gives the number of rounds to run. A round past that
# number passes its source database on unchanged (ECO_FROM to ECO_TO in BUILD_DIR), so the route goes
# on to the final stage; otherwise the command after the first two arguments runs.
# Usage: eco_round.sh ROUND ROUNDS_FILE command...
set -euo pipefail
round=$1 file=$2
shift 2
rounds=$(grep -o '^[0-9]\+' "$file" | head -n 1 || true)
if [ -z "$rounds" ]; then
  echo "eco_round: no round count in $file"
  exit 1
fi
if [ "$round" -gt "$rounds" ]; then
  cp -f "$BUILD_DIR/$ECO_FROM.odb" "$BUILD_DIR/$ECO_TO.odb"
  echo "eco_round: round $round skipped ($rounds rounds in $file); $ECO_TO.odb is a copy of $ECO_FROM.odb"
  exit 0
fi
exec "$@"
