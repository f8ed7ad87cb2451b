#!/bin/bash
# model check the host handshake and the range engine pipeline; each variant
# that breaks a stated rule must fail with its own assertion
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_DIR:-$root/build/murphi}
mkdir -p "$work"
command -v rumur >/dev/null || { echo "model: rumur not installed"; exit 1; }

check() {
  local name=$1 source=$2 expect=$3
  rumur --threads 2 --deadlock-detection stuck "$source" --output "$work/$name.c"
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  local log=$work/$name.log
  local start=$SECONDS
  set +e
  timeout 300 "$work/$name" >"$log" 2>&1
  local status=$?
  set -e
  local seconds=$((SECONDS - start))
  if [ $status -eq 124 ]; then
    echo "model $name: FAIL (time-out after 300 s)"
    return 1
  fi
  local states
  states=$(grep -Eo '[0-9]+ states,' "$log" | tail -1 | tr -d , || true)
  if [ "$expect" = "pass" ]; then
    if grep -q "No error found" "$log" && [ $status -eq 0 ]; then
      echo "model $name: pass ($states $seconds s)"
    else
      echo "model $name: FAIL"
      grep -E "failed|deadlock|violated" "$log" | head -3
      return 1
    fi
  else
    if grep -q "$expect" "$log"; then
      echo "model $name: fails as expected ($expect)"
    else
      echo "model $name: FAIL (expected the violation '$expect')"
      return 1
    fi
  fi
}

check handshake "$root/model/murphi/handshake.m" pass
check engine_pipeline "$root/model/murphi/engine_pipeline.m" pass

# broken variants
sed 's/HONOR_MIN_HRESETN: true/HONOR_MIN_HRESETN: false/' "$root/model/murphi/handshake.m" >"$work/short_hresetn.m"
check short_hresetn "$work/short_hresetn.m" "read data belongs to another access"
sed 's/credit := fifo_free > in_flight;/credit := fifo_free >= in_flight;/' "$root/model/murphi/engine_pipeline.m" >"$work/credit_off_by_one.m"
check credit_off_by_one "$work/credit_off_by_one.m" "burst FIFO overflow"
sed 's/next_older := result1_valid & result1_flow = stage1_range.flow;/next_older := false;/' "$root/model/murphi/engine_pipeline.m" >"$work/one_result_forwarded.m"
check one_result_forwarded "$work/one_result_forwarded.m" "event out of order or wrong"
