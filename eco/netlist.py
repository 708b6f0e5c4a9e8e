import re
import sys

sys.setrecursionlimit(100000)

instance_pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
pin_pattern = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*?)\),?$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as lines:
        for line in lines:
            if current is None:
                match = instance_pattern.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (net_name(match.group(2)), match.group(1), {})
                continue
            match = pin_pattern.match(line)
            if match:
                value = match.group(2).strip()
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value.strip("{} ").split(" , ")]
                    for index, bit in enumerate(reversed(bits)):
                        current[2]["%s[%d]" % (match.group(1), index)] = bit
                else:
                    current[2][match.group(1)] = net_name(value)
            elif line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
            else:
                raise ValueError("%s: unread line in an instance: %s" % (path, line.rstrip()))
    return cells
