# python3 tools/drop_ports.py IN.v OUT.v TOP PORT..
import re
import sys


def drop(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {top} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: no port {' '.join(missing)} in {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;\n", re.M)
        net = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        # some writers declare the net beside the port, which then stays alone
        replacement = "" if net.search(text) else r"\1wire\2" + port + ";\n"
        text, count = declaration.subn(replacement, text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    return text


def main():
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(text, top, ports))


if __name__ == "__main__":
    main()
