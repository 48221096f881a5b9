#!/usr/bin/env bash
# ============================================================================
# signoff_summary.sh : verdicts of the whole runs and own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

status=0

# ---------------------------------------------------------------- signoff

for level in npe_lane npe_tile; do
    report=build/signoff/${level}/report.json
    if [ ! -f "${report}" ]; then
        echo "${level}: no report (the run did not finish)"
        status=1
        continue
    fi
    python3 - "${report}" "${level}" <<'PY' || status=1
import json, sys
report = json.load(open(sys.argv[1]))
level = sys.argv[2]
print(f"{level}: SIGNOFF {report['verdict']}")
for name, check in report["checks"].items():
    if check["status"] not in ("pass", "n/a"):
        failed = [item["name"] for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
        print(f"  {check['status']:8s} {name}: {', '.join(failed[:8])}")
sys.exit(0 if report["verdict"] == "PASS" else 1)
PY
done

# ---------------------------------------------------------------- own checks

checks=(fourstate scan-shift-lane scan-shift-tile slvt-share clock-insertion link-report flat-timing)
for check in "${checks[@]}"; do
    file=build/checks/own/${check}.status
    if [ ! -f "${file}" ]; then
        echo "${check}: not run"
        status=1
    else
        echo "${check}: $(cat "${file}")"
        grep -q '^pass' "${file}" || status=1
    fi
done

exit ${status}
