import re
from pathlib import Path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_text(files, top):
    pattern = re.compile(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", re.S | re.M)
    for path in files:
        match = pattern.search(strip_comments(Path(path).read_text()))
        if match:
            return match.group(1)
    return None


# Widths must be plain numbers, which holds for both levels' tops and every netlist.
def top_ports(text):
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;()]*?)\s*[;,)]"
    )
    for direction, msb, lsb, names in declaration.findall(text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            name = name.strip()
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                ports[name] = (direction, width)
    return ports
