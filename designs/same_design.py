"""Whether a grade's design description names the same RTL, bench and runs as another's.

Two descriptions match when their tops and macros are the same, their RTL files, bench
files, bench data and model are equal byte for byte, in order, and their bench runs are
equal once the grade's +period_ns is taken off. Clock periods, constraints and layout
settings may differ. Exit 0 on a match, 1 with the
first difference otherwise.
"""
import argparse
import json
import re
import sys


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"same_design: cannot read {path}: {error}")


def content(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"same_design: cannot read {path}: {error}")


def compare_files(label, grade_files, other_files):
    if len(grade_files) != len(other_files):
        return f"{label}: {len(grade_files)} files against {len(other_files)}"
    for grade_file, other_file in zip(grade_files, other_files):
        if content(grade_file) != content(other_file):
            return f"{label}: {grade_file} differs from {other_file}"
    return None


def runs(description):
    return [re.sub(r"\s*\+period_ns=\S+", "", run) for run in description["bench"]["plusargs"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grade")
    parser.add_argument("other")
    arguments = parser.parse_args()

    grade = load(arguments.grade)
    other = load(arguments.other)
    try:
        differences = [
            None if grade[key] == other[key] else f"{key}: {grade[key]} against {other[key]}"
            for key in ("top", "macros")
        ]
        differences += [
            None if grade["bench"].get(key) == other["bench"].get(key) else f"bench {key} differs"
            for key in ("top", "instance")
        ]
        if grade["inc"] or other["inc"] or grade["bench"]["inc"] or other["bench"]["inc"]:
            sys.exit("same_design: include folders are not compared, so the descriptions cannot be matched")
        differences += [
            compare_files("RTL", grade["files"], other["files"]),
            compare_files("bench data", grade["bench"]["data"], other["bench"]["data"]),
            compare_files("bench", grade["bench"]["files"], other["bench"]["files"]),
            compare_files("model", [grade["model"]], [other["model"]]),
            None if runs(grade) == runs(other) else f"bench runs: {runs(grade)} against {runs(other)}",
        ]
    except KeyError as error:
        sys.exit(f"same_design: no {error} in a description")

    differences = [difference for difference in differences if difference]
    for difference in differences:
        print(f"same_design: {difference}")
    if differences:
        return 1
    print(f"same_design: {arguments.grade} names the RTL, bench and runs of {arguments.other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
