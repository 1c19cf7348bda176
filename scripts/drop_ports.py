# ----------------------------------------------------------------------
# drop_ports.py                 Netlist copy with some top ports made wires
# ----------------------------------------------------------------------
"""Run as: python3 scripts/drop_ports.py IN.v OUT.v TOP PORT..

Each named port of module TOP leaves the port list and its direction
declaration becomes a wire, so the nets inside stay as they were. Exits
with 1 if TOP or a port is not found.
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v TOP PORT..")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as file:
        text = file.read()

    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no declaration of {port} in {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)

    with open(target, "w") as file:
        file.write(text[:header.start()] + f"module {top} (\n    {kept});" + body + text[end:])


if __name__ == "__main__":
    main()
