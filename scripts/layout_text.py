import re


class Unreadable(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}", start)
    if start < 0:
        raise Unreadable(f"no {name} section")
    if end < 0:
        raise Unreadable(f"the {name} section has no end")
    return text[start:end]
