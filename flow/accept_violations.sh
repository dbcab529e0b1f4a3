#!/bin/bash
# Run a detailed-routing stage (the command after the first three arguments). When it fails, and the
# level's settings let a route with violations go on (route_violations_allowed), the database that the
# router kept with its violations (TARGET_violations.odb) becomes the stage's output, and the count
# from its report is printed. Otherwise the failure stands.
# Usage: accept_violations.sh BUILD_DIR LEVEL TARGET command...
set -uo pipefail
build=$1 level=$2 target=$3
shift 3
if "$@"; then
  exit 0
fi
allowed=$(printf 'source flow/%s/settings.tcl\nputs [expr {[info exists route_violations_allowed] && $route_violations_allowed}]\n' "$level" | tclsh)
if [ "$allowed" != 1 ]; then
  exit 1
fi
if [ ! -f "$build/${target}_violations.odb" ]; then
  echo "accept_violations: the stage failed without a database with violations"
  exit 1
fi
count=$(grep -c '^ *violation type:' "$build/reports/${target}_drc.rpt" || true)
mv -f "$build/${target}_violations.odb" "$build/$target.odb"
echo "accept_violations: $count router violations left in $target (route_violations_allowed), see $build/reports/${target}_drc.rpt"
