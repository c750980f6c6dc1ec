import json
import sys

USAGE = """usage: signoff_failures.py REPORT --pass CHECK[,CHECK...]
       signoff_failures.py REPORT --fails CHECK:ITEM"""


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in ("--pass", "--fails"):
        sys.exit(USAGE)
    path, mode, expected = sys.argv[1:]
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")

    checks = report.get("checks", {})
    failed = {}
    for name, check in checks.items():
        if check.get("status") == "pass":
            continue
        items = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
        failed[name] = (check.get("status"), items)
    for name, (status, items) in sorted(failed.items()):
        print(f"{name}: {status} on {', '.join(items) or 'no item'}")

    if mode == "--pass":
        names = expected.split(",")
        missing = [name for name in names if name not in checks]
        if missing:
            sys.exit(f"not run: {', '.join(missing)}")
        if failed:
            sys.exit(f"{path}: {len(failed)} checks did not pass")
        print(f"{path}: {', '.join(names)} passed")
        return

    check, item = expected.split(":", 1)
    if check not in checks:
        sys.exit(f"{path}: {check} did not run")
    if list(failed) != [check] or failed[check][0] != "fail" or failed[check][1] != [item]:
        sys.exit(f"{path}: expected a failure of {check} on {item} alone")
    print(f"{path}: {check} failed on {item} alone, as planted")


if __name__ == "__main__":
    main()
