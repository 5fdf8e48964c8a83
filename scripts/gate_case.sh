#!/bin/sh
name=$1
database=$2
sdc_files=$3
check=$4
message=$5
folder=$(dirname "$database")
log=$folder/$name.log

DESIGN=ola_tile GATE_ODB=$database GATE_SDC=$sdc_files CORNERS=slow SIGNOFF_MODE=func BUILD_DIR=$folder \
  openroad -no_init -no_splash -exit flow/common/gate.tcl > "$log" 2>&1
status=$?
summary=$(grep -E '^GATE (PASS|FAIL: [0-9]+ faults)' "$log")

# A case without an expected check must pass.
if [ -z "$check" ]; then
  if [ $status -ne 0 ] || [ "$summary" != "GATE PASS" ]; then
    echo "GATE SELF-TEST FAIL: $name should pass: ${summary:-no verdict, exit $status}"
    exit 1
  fi
  echo "gate self-test: $name passes"
  exit 0
fi

# A broken case must fail in its expected check alone and print the expected message.
if [ $status -eq 0 ]; then
  echo "GATE SELF-TEST FAIL: $name passes the gate"
  exit 1
fi
case "$summary" in
  *"faults in $check") ;;
  *)
    echo "GATE SELF-TEST FAIL: $name should fail in $check alone: ${summary:-no verdict, exit $status}"
    exit 1
    ;;
esac
if ! grep -qF -- "$message" "$log"; then
  echo "GATE SELF-TEST FAIL: $name fails without \"$message\""
  exit 1
fi
echo "gate self-test: $name fails in $check: $(grep -F -m 1 -- "$message" "$log")"
