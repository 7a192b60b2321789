"""The 1 GHz design description must equal the 850 MHz one but for the core_clk period and target."""
import json
import sys

GRADE_KEYS = {"period_ns", "target_ns"}


def stripped(design):
    design = json.loads(json.dumps(design))
    for clock in design.get("clocks", []):
        if clock.get("port") == "core_clk":
            for key in GRADE_KEYS:
                clock.pop(key, None)
    return design


def core_clock(design):
    for clock in design.get("clocks", []):
        if clock.get("port") == "core_clk":
            return clock
    sys.exit("design grades: no core_clk in the clock list")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_design_grades.py DESIGN_850 DESIGN_1GHZ")
    base, fast = (json.load(open(path)) for path in sys.argv[1:])
    if stripped(base) != stripped(fast):
        keys = sorted(key for key in set(base) | set(fast) if stripped(base).get(key) != stripped(fast).get(key))
        sys.exit(f"design grades FAIL: the files differ in {', '.join(keys)}")
    periods = (core_clock(base).get("period_ns"), core_clock(fast).get("period_ns"))
    if periods != (1.176, 1.0) or core_clock(fast).get("target_ns") != 1.0:
        sys.exit(f"design grades FAIL: core_clk periods {periods}, expected (1.176, 1.0)")
    print("design grades PASS: equal but for the core_clk period (1.176 and 1.0 ns)")


if __name__ == "__main__":
    main()
