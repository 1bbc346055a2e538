import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
PINLESS = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$")


class NetlistError(Exception):
    pass


def read_modules(paths):
    """Returns {module: (ports, counts)}, ports {name: (direction, width)} and counts {master: instances}."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        found = 0
        for match in MODULE.finditer(text):
            body = match.group(2)
            header_end = body.find(";")
            ports = {}
            for declaration in PORT.finditer(body):
                direction, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
            counts = {}
            for instance in INSTANCE.finditer(body, header_end + 1):
                master = instance.group(1)
                if master not in KEYWORDS:
                    counts[master] = counts.get(master, 0) + 1
            if match.group(1) in modules:
                raise NetlistError(f"module {match.group(1)} is defined twice")
            modules[match.group(1)] = (ports, counts)
            found += 1
        if found == 0:
            raise NetlistError(f"no module in {path}")
    return modules


def read_design(paths, top):
    """Returns the modules of the netlists, which must define top."""
    modules = read_modules(paths)
    if top not in modules:
        raise NetlistError(f"no module {top} in {', '.join(paths)}")
    return modules


def flatten(top, modules, is_leaf):
    """Returns ({master: count} of the leaves under top, the masters that are neither leaf nor module)."""
    if top not in modules:
        raise NetlistError(f"no module {top}")
    totals = {}
    unknown = set()

    def walk(name, times, depth):
        if depth > 64:
            raise NetlistError(f"module {name} instantiates itself")
        for master, count in modules[name][1].items():
            if is_leaf(master):
                totals[master] = totals.get(master, 0) + count * times
            elif master in modules:
                walk(master, count * times, depth + 1)
            else:
                unknown.add(master)

    walk(top, 1, 0)
    return totals, unknown


def copy_without_pinless(source, target):
    """Copies a netlist without the instances that have no pins (fill, taps, decaps); returns their count."""
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if PINLESS.match(line):
                dropped += 1
                continue
            writer.write(line)
    return dropped
