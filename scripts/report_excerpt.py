#!/usr/bin/env python3
"""usage: scripts/report_excerpt.py REPORT.json OUT.json"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            sys.exit(f"{sys.argv[1]}: no '{key}' in the report")

    # checks with nothing to judge keep only their reason
    failed = {}
    not_applicable = {}
    for name, check in report["checks"].items():
        if check.get("status") == "pass":
            continue
        if check.get("status") == "n/a":
            not_applicable[name] = check.get("notes", [])
            continue
        failed[name] = {
            "status": check.get("status"),
            "items": [item for item in check.get("items", []) if item.get("status") != "pass"],
            "notes": check.get("notes", []),
        }
    excerpt = {
        "verdict": report["verdict"],
        "release": report.get("release"),
        "not_run": report.get("not_run", []),
        "figures": report["figures"],
        "failed": failed,
        "not_applicable": not_applicable,
    }
    with open(sys.argv[2], "w") as stream:
        json.dump(excerpt, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    main()
