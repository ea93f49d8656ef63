# python3 tools/box_parameters.py SYNTH_LOG MODULE..
import re
import sys

NOTE = re.compile(r"\[SV-071\] \S+: (\S+) stands for (\S+) #\((.*)\)\s*$")
PARAMETER = re.compile(r"\.(\w+)\((\d+)'s?([bhd])([0-9a-fA-F]+)\)")
BASES = {"b": 2, "h": 16, "d": 10}


def main():
    log, *modules = sys.argv[1:]
    seen = {}
    with open(log) as handle:
        for line in handle:
            match = NOTE.search(line)
            if not match or match.group(2) not in modules:
                continue
            settings = [f"{name}={int(digits, BASES[base])}" for name, _, base, digits in PARAMETER.findall(match.group(3))]
            seen[match.group(1)] = f"{match.group(1)}\t{match.group(2)}\t{' '.join(settings)}"
    found = {line.split("\t")[1] for line in seen.values()}
    missing = [module for module in modules if module not in found]
    if missing:
        sys.exit(f"box_parameters: no box of {' '.join(missing)} in {log}")
    print("\n".join(seen[box] for box in sorted(seen)))


if __name__ == "__main__":
    main()
