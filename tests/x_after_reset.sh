#!/usr/bin/env bash
# Four-state run of the testbench that fails when a control output is unknown after reset.
# Usage: tests/x_after_reset.sh [FILE_LIST]. The simulator command comes from
# SIM_FOUR_STATE, which tb/bench.mk sets (make x-after-reset), and the log goes
# to X_AFTER_RESET_DIR (build/tb/x_after_reset by default). The core clock runs
# at X_AFTER_RESET_PERIOD_NS (0.909 by default).
set -euo pipefail

if [[ -z "${SIM_FOUR_STATE:-}" ]]; then
  echo "x_after_reset: SIM_FOUR_STATE is not set; run it as make x-after-reset" >&2
  exit 2
fi

out=${X_AFTER_RESET_DIR:-build/tb/x_after_reset}
mkdir -p "$out"
list=${1:-}

# design files, macro models and the bench, from the top's design description
if [[ -z "$list" ]]; then
  list=$out/files.f
  python3 - designs/l2pc_top.json > "$list" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + ["models/fakeram7_256x32.sv", "models/fakeram7_64x256.sv",
                           "models/fakeregfile_64x64.sv", "tb/l2pc_kit_models.sv"] + design["bench"]["files"]
print("\n".join(files))
PY
fi

log=$out/run.log
status=0
$SIM_FOUR_STATE -f "$list" --top l2pc_tb +test=xcheck +period_ns=${X_AFTER_RESET_PERIOD_NS:-0.909} > "$log" 2>&1 || status=$?

fail() {
  echo "x_after_reset: FAIL, $1 (log $log)" >&2
  exit 1
}

# The bench checks every control output with $isunknown once reset has acted
# and reports each as "control output unknown".
unknown=$(grep -c "control output unknown\|reg_ack unknown" "$log" || true)
if (( unknown > 0 )); then
  grep -m 5 "unknown" "$log" >&2
  fail "$unknown reports of an unknown control output"
fi
if ! grep -q "^BENCH PASS" "$log"; then
  tail -5 "$log" >&2
  fail "the run did not pass"
fi

# RTL assertions see the synchronized reset as X until the first core reset
# has reached them, so failures up to its release are not judged here. Any
# later one fails the check.
released=$(sed -n 's/^core reset released at \([0-9]*\) ps$/\1/p' "$log" | head -1)
[[ -n "$released" ]] || fail "the run never released the core reset"
read -r early late < <(awk -v released="$released" '
  /AssertFail|[Aa]ssertion failed/ { pending = 1 }
  pending && /Time:/ { for (i = 1; i < NF; i++) if ($i == "Time:") time = $(i + 1) + 0
                       if (time > released) late++; else early++; pending = 0 }
  END { print early + 0, late + 0 }' "$log")
if (( late > 0 )); then
  grep -m 5 -A1 "AssertFail" "$log" >&2
  fail "$late RTL assertion failures after the core reset was released at $released ps"
fi
echo "x_after_reset: PASS, no control output unknown after reset, no RTL assertion failure after the release at $released ps ($early before it; simulator exit $status)"
