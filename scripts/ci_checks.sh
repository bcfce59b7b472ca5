#!/bin/bash
set -u

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PART_RESULTS=build/flow/swb_part/results/asap7/swb_part/base
PART_LOGS=build/flow/swb_part/logs/asap7/swb_part/base
OPENROAD="openroad -no_init -threads ${NUM_CORES:-4} -exit"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
}

# A constraint that matches nothing shows as STA-0363..0367 (pin, port, cell,
# net or clock not found) in any stage log; check_setup in the floorplan stage
# reports unconstrained endpoints and unclocked registers.
flow_logs_clean() {
  local found=0
  if grep -H -E "STA-036[0-9]" "$PART_LOGS"/*.log; then
    found=1
  fi
  if grep -H -E "unconstrained endpoints|unclocked register|no clock" "$PART_LOGS"/2_1_floorplan.log; then
    found=1
  fi
  return $found
}

top_early() {
  make --no-print-directory top-synth || return 1
  signoff run signoff/swb_top.toml --early build/flow/swb_top/results/asap7/swb_top/base/1_2_yosys.v
}

# FUNCTION
step "top sign-off: $CI_SIGNOFF_CHECKS" signoff run signoff/swb_top.toml --only "$CI_SIGNOFF_CHECKS"

# PARTITION FLOW
step "partition placed" make --no-print-directory part-place
step "flow logs" flow_logs_clean
step "placed database" env PLACED_DB=$PART_RESULTS/3_place.odb PART_SDC=flow/sdc/swb_part.sdc \
  $OPENROAD flow/check_placed.tcl
step "floorplan targets" $OPENROAD -python scripts/check_floorplan.py \
  --config flow/swb_part/config.mk --db $PART_RESULTS/3_place.odb --stage placed
step "scan chains" $OPENROAD -python scripts/check_scan.py --db $PART_RESULTS/3_place.odb

# EARLY SIGN-OFF
step "partition early sign-off" signoff run signoff/swb_part.toml --early $PART_RESULTS/3_place.odb
step "top early sign-off" top_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
