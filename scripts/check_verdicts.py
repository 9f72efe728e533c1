# Verdicts of a run of the project's checks
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verdicts", required=True, help="list that each check adds its verdict to")
    parser.add_argument("--make-status", type=int, required=True, help="exit code of the make run of the checks")
    parser.add_argument("--name", default="checks", help="name of the run, for the printed lines")
    args = parser.parse_args()

    # Read the verdicts in the order that the checks ended
    verdicts = []
    problems = []
    try:
        with open(args.verdicts) as stream:
            lines = stream.read().splitlines()
    except FileNotFoundError:
        lines = []
        problems.append(f"no verdict list {args.verdicts}, so no check ran to its end")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("passed", "FAILED") or not fields[2].isdigit():
            problems.append(f"line {number} of {args.verdicts} not understood: {line!r}")
            continue
        verdicts.append(fields)

    # Print every verdict
    print(f"checks: verdicts of {args.name}")
    width = max([len(name) for name, _, _ in verdicts] + [5])
    for name, verdict, seconds in verdicts:
        print(f"checks:   {name:<{width}}  {verdict:<6}  {seconds:>5} s")

    # Judge the run
    failed = [name for name, verdict, _ in verdicts if verdict == "FAILED"]
    if args.make_status != 0:
        problems.append(f"make ended with exit code {args.make_status}, so a step outside the checks' verdicts failed "
                        "or a check could not start; see the lines above")
    if lines and not verdicts:
        problems.append("the verdict list holds no verdict")
    for problem in problems:
        print(f"checks: FAIL, {problem}")
    passed = len(verdicts) - len(failed)
    if failed or problems:
        print(f"checks: {args.name} FAILED: {passed} of {len(verdicts)} checks passed"
              + (f", failed: {' '.join(failed)}" if failed else ""))
        return 1
    print(f"checks: {args.name} passed: {passed} of {len(verdicts)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
