"""Include folders and defines of a design description, as the simulators take them."""

import os


def includes(design, bench=True, root=None):
    folders = list(design.get("inc") or [])
    if bench:
        folders += design.get("bench", {}).get("inc") or []
    unique = []
    for folder in folders:
        if root is not None:
            folder = os.path.join(root, folder)
        if folder not in unique:
            unique.append(folder)
    return unique


# "defines" is a list of NAME or NAME=VALUE, or a table of names and values
def defines(design, bench=True):
    found = []
    for entry in [design.get("defines")] + ([design.get("bench", {}).get("defines")] if bench else []):
        if isinstance(entry, dict):
            found += [f"{name}={value}" for name, value in entry.items()]
        elif entry:
            found += list(entry)
    return found


def options(design, bench=True, root=None):
    return ([f"+incdir+{folder}" for folder in includes(design, bench, root)]
            + [f"+define+{define}" for define in defines(design, bench)])


def missing(design, bench=True, root=None):
    return [folder for folder in includes(design, bench, root) if not os.path.isdir(folder)]
