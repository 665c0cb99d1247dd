import re
import sys


# The copy turns the named output ports into plain wires.
def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py IN.v OUT.v MODULE PORT..")
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports.py: no module {module} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports.py: {module} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port} in {source}")

    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
