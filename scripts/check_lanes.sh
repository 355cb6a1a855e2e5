#!/bin/bash
# ============================================================================
# check_lanes.sh: elaboration refuses every unsupported LANES
# ============================================================================

# Usage: check_lanes.sh TOP_FILE BUILD_FOLDER
# LANES = 4 must elaborate; 3 and 5 must stop with the top's size message.

set -u

top_file=$1
build=$2
mkdir -p "$build"

sources="rtl/tbu_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/tbu.sv$' -e '^rtl/tbu_pkg.sv$')"
status=0

for lanes in 3 4 5; do
  log=$build/lanes_$lanes.log
  verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --top-module tbu \
    -GLANES=$lanes $sources "$top_file" models/*.v > "$log" 2>&1
  result=$?
  if [ "$lanes" -eq 4 ]; then
    if [ $result -ne 0 ]; then
      echo "FAIL  LANES = 4 does not elaborate ($log)"
      status=1
    else
      echo "pass  LANES = 4 elaborates"
    fi
  else
    if [ $result -eq 0 ] || ! grep -q "LANES = $lanes is not supported" "$log"; then
      echo "FAIL  LANES = $lanes elaborates without the size message ($log)"
      status=1
    else
      echo "pass  LANES = $lanes is refused"
    fi
  fi
done

exit $status
