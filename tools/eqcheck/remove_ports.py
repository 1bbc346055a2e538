#!/usr/bin/env python3
import re
import sys

netlist_in, netlist_out, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(netlist_in).read()

# Find the top module's header and body.
header = re.compile(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), re.S)
match = header.search(text)
if not match:
    sys.exit(f"module {top} not found in {netlist_in}")
end = text.find("endmodule", match.end())
if end < 0:
    sys.exit(f"module {top} has no end in {netlist_in}")

names = [name.strip() for name in match.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"ports {' '.join(missing)} are not in the header of {top}")
kept = [name for name in names if name not in ports]
body = text[match.end():end]

# Each removed output becomes a wire, so its drivers stay connected and unread.
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body)
    if count != 1:
        sys.exit(f"output {port} of {top} is declared {count} times, expected once")

result = text[:match.start()] + f"module {top}({', '.join(kept)});" + body + text[end:]
open(netlist_out, "w").write(result)
