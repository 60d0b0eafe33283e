#!/usr/bin/env python3
"""The functional constraints of the two speed grades differ in the clock period alone.

usage: check_grades.py BASE_SDC BASE_LIMITS GRADE_SDC GRADE_LIMITS

Every line of the two files must be equal but the create_clock line of clk, and the period
there must be the functional period of each file's locked limits, in ps. Exits 1 with a
line for each difference found, and 2 on a file that can't be read.
"""
import re
import sys
import tomllib

CLOCK = re.compile(r"^create_clock -name clk -period (\d+(?:\.\d+)?) \[get_ports clk\]$")


def limit_period_ps(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1:
        raise ValueError(f"{path}: {len(periods)} functional periods of clk")
    return round(periods[0] * 1000.0, 3)


def clock_lines(lines, path):
    found = [(number, CLOCK.match(line)) for number, line in enumerate(lines)]
    found = [(number, match) for number, match in found if match]
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} create_clock lines of clk in the expected form")
    return found[0]


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    base_sdc, base_limits, grade_sdc, grade_limits = argv[1:]
    try:
        base = open(base_sdc).read().splitlines()
        grade = open(grade_sdc).read().splitlines()
        base_number, base_match = clock_lines(base, base_sdc)
        grade_number, grade_match = clock_lines(grade, grade_sdc)
        base_limit = limit_period_ps(base_limits)
        grade_limit = limit_period_ps(grade_limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check-grades: can't run: {error}")
        return 2

    faults = []
    for path, match, limit in ((base_sdc, base_match, base_limit), (grade_sdc, grade_match, grade_limit)):
        period = float(match.group(1))
        if abs(period - limit) > 1e-6:
            faults.append(f"{path}: period {period:g} ps, its locked limit is {limit:g} ps")
    if base_number != grade_number:
        faults.append(f"create_clock on line {base_number + 1} of {base_sdc}, line {grade_number + 1} of {grade_sdc}")
    if len(base) != len(grade):
        faults.append(f"{base_sdc} has {len(base)} lines, {grade_sdc} {len(grade)}")
    for number, (left, right) in enumerate(zip(base, grade)):
        if number in (base_number, grade_number):
            continue
        if left != right:
            faults.append(f"line {number + 1} differs: '{left}' against '{right}'")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check-grades: {len(base)} lines compared, periods {base_match.group(1)} and "
          f"{grade_match.group(1)} ps, {len(faults)} differences beside the period")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
