# -----------------------------------------------------------------------------
# check_status.py : status of named checks in a signoff report
# -----------------------------------------------------------------------------
# Run as: python3 scripts/check_status.py REPORT.json CHECK [CHECK ...]
#
# A run with --only ends in SIGNOFF PARTIAL and exits 0 whatever its checks
# gave, and a check under a pending row is OPEN, not FAIL. This reads the
# report.json that the run wrote and passes only if every named check's
# status is "pass". It judges nothing itself: a missing or unreadable report,
# a check that is absent or a status other than "pass" fails.
import json
import sys


def main(argv):
    if len(argv) < 3:
        print("check_status: FAIL usage: check_status.py REPORT.json CHECK [CHECK ...]")
        return 1
    path = argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_status: FAIL {path} cannot be read: {error}")
        return 1
    ok = True
    for name in argv[2:]:
        check = checks.get(name) if isinstance(checks, dict) else None
        if not isinstance(check, dict) or "status" not in check:
            print(f"check_status: FAIL {name}: not in {path}")
            ok = False
            continue
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"check_status: {name} {check['status']}, {passed} of {len(items)} items passed, "
              f"{check.get('seconds', 0):.0f} s ({path})")
        if check["status"] != "pass":
            ok = False
    print("check_status: " + ("pass" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
