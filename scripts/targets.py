import re

SETTING = re.compile(r"^\s*set\s+(\w+)\s+(\{.*\}|[^\s{};]+)\s*(?:;#.*)?$")


def read_targets(path):
    """Returns {name: text} for every set line; fails on any other line that is not blank or a comment."""
    targets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = SETTING.match(line)
            if not match:
                raise SystemExit(f"FAIL targets: {path}:{number} is not a plain set command: {line.strip()}")
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1]
            targets[match.group(1)] = value
    return targets


def target_number(targets, name, path):
    if name not in targets:
        raise SystemExit(f"FAIL targets: {path} has no {name}")
    try:
        return float(targets[name])
    except ValueError:
        raise SystemExit(f"FAIL targets: {name} in {path} is not a number: {targets[name]}")
