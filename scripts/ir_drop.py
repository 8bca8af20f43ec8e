#!/usr/bin/env python3
# Static IR drop at raised power
import argparse
import json
import re
import sys
import traceback


def figure_value(entry):
    value = entry.get("value") if isinstance(entry, dict) else entry
    if not isinstance(value, (int, float)):
        raise SystemExit(f"ir: unreadable figure {entry!r}")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off's report.json of a run with the ir check")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    report = json.load(open(args.report))
    print(f"ir: reading {args.report}, verdict {report.get('verdict')}", flush=True)

    # Find the ir check and its figures
    if "ir" in report.get("not_run", []):
        raise SystemExit("ir: the run left the ir check out")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SystemExit("ir: the report has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise SystemExit(f"ir: the ir check did not run to a result (status {check.get('status')})")
    drops = {}
    for name, entry in check.get("figures", {}).items():
        match = re.fullmatch(r"ir_drop_pct(?:[/._:](\S+))?", name)
        if match:
            drops[match.group(1) or "worst net"] = figure_value(entry)
    if not drops:
        raise SystemExit("ir: no ir_drop_pct figure in the ir check")
    power = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw")
    if power is not None:
        print(f"ir: workload power {figure_value(power):.2f} mW, judged at {args.scale} times", flush=True)

    # Scale each rail's drop with the power
    # A static drop is linear in the load current, so it scales with power at a fixed supply.
    passed = failed = 0
    for net, drop in sorted(drops.items()):
        scaled = drop * args.scale
        ok = scaled <= args.limit_pct
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {net}: {drop:.3f}% at the workload's power, {scaled:.3f}% at {args.scale} times, "
              f"limit {args.limit_pct}%", flush=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    # A check that cannot finish is a failure
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("0 passed, 1 failed")
            sys.exit(1)
        raise
    except Exception:
        traceback.print_exc()
        print("0 passed, 1 failed")
        sys.exit(1)
