"""The equivalence run's list of differing points must be the patch's, exactly.

The run compares the old netlist with the new one, the patch's changed outputs cut. It must
end with every point decided, the differing ones being exactly the data inputs of the changed
registers, and the registers without a partner exactly the added ones.
"""
import json
import sys

report_path, patch_path = sys.argv[1:3]
report = json.load(open(report_path))
patch = json.load(open(patch_path))

reasons = {reason["code"]: reason for reason in report.get("reasons", [])}
if report.get("verdict") == "EQUIVALENT":
    differing = set()
elif "points-left" in reasons:
    detail = reasons["points-left"]["detail"]
    if "0 are not decided" not in detail:
        sys.exit(f"diff check: points are left undecided: {detail}")
    differing = set()
    for entry in reasons["points-left"]["objects"]:
        kind, point = entry.split(" ", 1)
        if kind != "differs":
            sys.exit(f"diff check: unread entry {entry}")
        differing.add(point)
else:
    sys.exit(f"diff check: the run ended {report.get('verdict')}: {report.get('why')}")

unmatched = set()
for entry in report.get("diagnosis", {}).get("unmatched", []):
    if not isinstance(entry, dict) or "register" not in entry:
        sys.exit(f"diff check: unread entry {entry}")
    unmatched.add(entry["register"])

expected_points = {register + ":data" for register in patch["changed_registers"]}
expected_unmatched = set(patch["added_registers"]) | set(patch["removed_registers"])
failed = False
for label, found, expected in [("differing points", differing, expected_points),
                               ("registers without partner", unmatched, expected_unmatched)]:
    if found != expected:
        failed = True
        print(f"diff check: {label} differ from the patch: extra {sorted(found - expected)}, "
              f"missing {sorted(expected - found)}")
    else:
        print(f"diff check: {label} as the patch lists them ({len(found)})")
for point in sorted(differing):
    print(f"diff check: differs {point}")
sys.exit(1 if failed else 0)
